# CLOCK TREE AND ROUTING
# Both stages time the slow and the fast corner together. Detailed routing
# takes more threads than the other steps.
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
CTS_DB := $(CTS_DIR)/$(TOP).odb
CTS_DEF := $(CTS_DIR)/$(TOP).def
ROUTE_DB := $(ROUTE_DIR)/$(TOP).odb
ROUTE_DEF := $(ROUTE_DIR)/$(TOP).def
ROUTE_NETLIST := $(ROUTE_DIR)/$(TOP).v
ROUTE_THREADS ?= 8

BACKEND_HOOKS := PRE_CTS_TCL POST_CTS_TCL PRE_ROUTE_TCL POST_ROUTE_TCL
CTS_INPUTS := $(FLOW_SETUP) flow/cts.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PRE_CTS_TCL) $(POST_CTS_TCL)
ROUTE_INPUTS := $(FLOW_SETUP) flow/route.tcl $(SDC_FUNC) $(SDC_SHIFT) $(PRE_ROUTE_TCL) $(POST_ROUTE_TCL)

BACKEND_ENV := $(FLOW_ENV) CORNERS='slow fast' ROUTE_THREADS=$(ROUTE_THREADS) \
  $(foreach hook,$(BACKEND_HOOKS),$(hook)=$($(hook)))

# $(call backend_stage,SCRIPT,LOG)
define backend_stage
	@mkdir -p $(dir $(2))
	$(BACKEND_ENV) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: cts route clock-check clean-backend

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

$(CTS_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(CTS_INPUTS))

$(CTS_DEF): $(CTS_DIR)/inputs.sha256 $(PLACE_DEF)
	$(call backend_stage,flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -E '^(clock plan: trunk|clock plan: [0-9]|repair:)' $(CTS_DIR)/cts.log
	@cat $(CTS_DIR)/timing.rpt

$(CTS_DB): $(CTS_DEF)

$(ROUTE_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(ROUTE_INPUTS))

$(ROUTE_DEF): $(ROUTE_DIR)/inputs.sha256 $(CTS_DEF)
	$(call backend_stage,flow/route.tcl,$(ROUTE_DIR)/route.log)
	@cat $(ROUTE_DIR)/summary.rpt

$(ROUTE_DB) $(ROUTE_NETLIST): $(ROUTE_DEF)

# ECO
# The last repairs on the routed database, one session a corner, so that
# each corner's clocks are timed as sign-off times them: slow first for
# setup, fast last for hold. Each session routes its changes and logs them
# in changes_CORNER.txt, where no change is a valid outcome.
ECO_DIR := $(BUILD)/eco
ECO_DB := $(ECO_DIR)/$(TOP).odb
ECO_DEF := $(ECO_DIR)/$(TOP).def
ECO_CORNERS := slow typ fast
ECO_INPUTS := $(FLOW_SETUP) flow/eco.tcl flow/extraction.tcl scripts/spef_scale.py $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: eco

eco: $(ECO_DEF)

$(ECO_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(ECO_INPUTS))

$(ECO_DEF): $(ECO_DIR)/inputs.sha256 $(ROUTE_DEF)
	@mkdir -p $(ECO_DIR)
	rm -f $@
	@input=$(ROUTE_DB); \
	for corner in $(ECO_CORNERS); do \
	  BUILD_DIR=$(BUILD) NUM_THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) CORNERS=$$corner \
	    ECO_INPUT=$$input ECO_OUTPUT=$(ECO_DIR)/$$corner $(LAYOUT_TOOL) -exit flow/eco.tcl \
	    > $(ECO_DIR)/eco_$$corner.log 2>&1 || { tail -30 $(ECO_DIR)/eco_$$corner.log; exit 1; }; \
	  grep -E '^eco ' $(ECO_DIR)/eco_$$corner.log | grep -v '^eco [a-z]*:   '; \
	  input=$(ECO_DIR)/$$corner.odb; \
	done; \
	cp $$input $(ECO_DB); cp $${input%.odb}.def $@

$(ECO_DB): $(ECO_DEF)

# ECO HOLD
# Hold before and after each ECO step, timed as the step times it, with
# the count of hold cells in its database (runs/eco_hold.rst).
ECO_HOLD_DIR := $(BUILD)/eco_hold

.PHONY: eco-hold

eco-hold: $(ECO_DEF)
	@mkdir -p $(ECO_HOLD_DIR)
	@rm -f $(ECO_HOLD_DIR)/report.txt
	@input=$(ROUTE_DB); \
	for corner in $(ECO_CORNERS); do \
	  for state in before after; do \
	    if [ $$state = before ]; then db=$$input; else db=$(ECO_DIR)/$$corner.odb; fi; \
	    BUILD_DIR=$(BUILD) CORNERS=$$corner HOLD_DB=$$db HOLD_SPEF=$(ECO_DIR)/$${corner}_$$state.spef \
	      HOLD_LABEL=$$state $(LAYOUT_TOOL) -exit scripts/eco_hold.tcl \
	      > $(ECO_HOLD_DIR)/$${corner}_$$state.log 2>&1 \
	      || { tail -10 $(ECO_HOLD_DIR)/$${corner}_$$state.log; exit 1; }; \
	    grep -E '^eco hold: ' $(ECO_HOLD_DIR)/$${corner}_$$state.log | tee -a $(ECO_HOLD_DIR)/report.txt \
	      | grep -q . || { tail -10 $(ECO_HOLD_DIR)/$${corner}_$$state.log; exit 1; }; \
	  done; \
	  input=$(ECO_DIR)/$$corner.odb; \
	done; \
	cat $(ECO_HOLD_DIR)/report.txt

# The clock tree stage's hold cells by the clock that they serve, and the
# divided clock's hold without its cells, one corner a session and then
# with the stage's two corners (runs/eco_hold.rst).
CTS_HOLD_DIR := $(BUILD)/cts_hold
CTS_HOLD_SESSIONS := fast typ slow slow+fast

.PHONY: cts-hold

cts-hold: $(CTS_DEF)
	@mkdir -p $(CTS_HOLD_DIR)
	@rm -f $(CTS_HOLD_DIR)/report.txt
	@for session in $(CTS_HOLD_SESSIONS); do \
	  BUILD_DIR=$(BUILD) CORNERS="$$(echo $$session | tr + ' ')" $(LAYOUT_TOOL) -exit scripts/cts_hold_cells.tcl \
	    > $(CTS_HOLD_DIR)/$$session.log 2>&1 || { tail -10 $(CTS_HOLD_DIR)/$$session.log; exit 1; }; \
	  grep -E '^cts hold: ' $(CTS_HOLD_DIR)/$$session.log | tee -a $(CTS_HOLD_DIR)/report.txt \
	    | grep -q 'without them' || { tail -10 $(CTS_HOLD_DIR)/$$session.log; exit 1; }; \
	done; \
	cat $(CTS_HOLD_DIR)/report.txt

# Each of those hold cells judged alone on the final layout: the worst hold
# path through it, with and without the cell and with and without every
# hold cell of that path, both modes at each corner on that corner's SPEF
# view, one corner a session (runs/eco_hold.rst).
HOLD_NEED_DIR := $(BUILD)/hold_cell_need
HOLD_NEED_VIEWS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HOLD_NEED_MARGIN := 0.05

.PHONY: hold-cell-need

hold-cell-need: $(ECO_DEF) $(CTS_DEF) $(foreach view,$(HOLD_NEED_VIEWS),$(BUILD)/views/$(TOP)_$(view).spef) \
  scripts/hold_cell_need.tcl scripts/hold_cell_need.py
	rm -rf $(HOLD_NEED_DIR)
	@mkdir -p $(HOLD_NEED_DIR)
	@for view in $(HOLD_NEED_VIEWS); do \
	  corner=$${view%%_*}; \
	  BUILD_DIR=$(BUILD) CORNERS=$$corner NUM_THREADS=$(THREADS) HOLD_DB=$(ECO_DB) \
	    HOLD_SPEF=$(BUILD)/views/$(TOP)_$$view.spef CTS_DEF=$(CTS_DEF) HOLD_TABLE=$(HOLD_NEED_DIR)/$$corner.txt \
	    $(LAYOUT_TOOL) -exit scripts/hold_cell_need.tcl > $(HOLD_NEED_DIR)/$$corner.log 2>&1 \
	    || { tail -10 $(HOLD_NEED_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^hold cell need: ' $(HOLD_NEED_DIR)/$$corner.log | grep -q . \
	    || { tail -10 $(HOLD_NEED_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/hold_cell_need.py $(HOLD_NEED_MARGIN) \
	  $(foreach view,$(HOLD_NEED_VIEWS),$(HOLD_NEED_DIR)/$(firstword $(subst _, ,$(view))).txt) \
	  > $(HOLD_NEED_DIR)/summary.txt
	@grep -h -E '^hold cell need: ' $(HOLD_NEED_DIR)/*.log $(HOLD_NEED_DIR)/summary.txt | tee $(HOLD_NEED_DIR)/report.txt

# CLOCK CHECK
# Insertion and skew of core_clk on the final database, with the hand-off
# SPEF of each corner, one session a corner.
CLOCK_CHECK_DIR := $(BUILD)/clock_check
CLOCK_CHECK_VIEWS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_CHECK_SPEFS := $(foreach view,$(CLOCK_CHECK_VIEWS),$(BUILD)/views/$(TOP)_$(view).spef)
CLOCK_CHECK_INPUTS := $(ECO_DEF) $(CLOCK_CHECK_SPEFS) scripts/clock_check.tcl $(SDC_FUNC) $(FLOW_SETUP)

clock-check: $(CLOCK_CHECK_DIR)/passed

$(CLOCK_CHECK_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(CLOCK_CHECK_INPUTS))

$(CLOCK_CHECK_DIR)/passed: $(CLOCK_CHECK_DIR)/inputs.sha256 $(ECO_DEF) $(CLOCK_CHECK_SPEFS)
	rm -f $@
	@failed=0; \
	for view in $(CLOCK_CHECK_VIEWS); do \
	  corner=$${view%%_*}; \
	  BUILD_DIR=$(BUILD) CORNERS=$$corner CLOCK_DB=$(ECO_DB) SPEF=$(BUILD)/views/$(TOP)_$$view.spef \
	    $(LAYOUT_TOOL) -exit scripts/clock_check.tcl > $(CLOCK_CHECK_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(clock check|FAIL|PASS)' $(CLOCK_CHECK_DIR)/$$corner.log \
	    || { tail -10 $(CLOCK_CHECK_DIR)/$$corner.log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
	@touch $@

clean: clean-backend

clean-backend:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(ECO_HOLD_DIR) $(CLOCK_CHECK_DIR)
