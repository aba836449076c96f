# HAND-OFF VIEWS
# The views are written from the final layout, which is the one sign-off
# reads. VIEWS_DEF and VIEWS_GDS may name another layout for a trial.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DEF ?= $(BUILD)/final/$(TOP).def
VIEWS_GDS ?= $(BUILD)/final/$(TOP).gds

VIEW_MODES := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_INPUTS := $(VIEWS_DEF) $(FLOW_SETUP) flow/views.tcl flow/views.mk flow/extraction.tcl scripts/spef_scale.py $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: views clean-views

views: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

$(VIEWS_WORK)/inputs.sha256: FORCE
	$(call input_hash,$@,$(VIEW_INPUTS))

# $(call view_step,STEP,OUT,LOG,SETTINGS)
define view_step
	@mkdir -p $(VIEWS_WORK)
	BUILD_DIR=$(BUILD) NUM_THREADS=$(THREADS) VIEW_DEF=$(VIEWS_DEF) VIEW_STEP=$(1) VIEW_OUT=$(2) $(4) \
	  $(LAYOUT_TOOL) -exit flow/views.tcl > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v &: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DEF)
	$(call view_step,abstract,$(VIEWS_DIR)/$(TOP),$(VIEWS_WORK)/abstract.log,CORNERS=slow)

$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DEF)
	$(call view_step,sdc,$(VIEWS_DIR)/$(TOP).$*,$(VIEWS_WORK)/sdc_$*.log,CORNERS=slow VIEW_SDC=constraints/$(TOP).$*.sdc)

# The timing models are written from the func constraints without their
# set_driving_cell line.
VIEW_MODEL_SDC := $(VIEWS_WORK)/$(TOP).func.model.sdc

$(VIEW_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DEF) $(VIEW_MODEL_SDC)
	$(call view_step,timing,$(VIEWS_DIR)/$(TOP)_$*,$(VIEWS_WORK)/timing_$*.log,\
	  CORNERS=$(firstword $(subst _, ,$*)) VIEW_SDC=$(VIEW_MODEL_SDC))

clean: clean-views

clean-views:
	rm -rf $(VIEWS_DIR)

# TIMING REPORT
# doc/timing.rst is generated from the hand-off views, one mode and corner
# a session.
TIMING_DIR := $(BUILD)/timing
TIMING_VIEWS := $(VIEWS_DIR)/$(TOP).v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
TIMING_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: timing-report

timing-report: $(TIMING_VIEWS) scripts/timing_report.tcl scripts/timing_tables.py $(FLOW_SETUP)
	rm -rf $(TIMING_DIR)
	@failed=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  mkdir -p $(TIMING_DIR)/$$mode/$$corner; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DIR=$(TIMING_DIR)/$$mode/$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    NUM_THREADS=$(THREADS) $(LAYOUT_TOOL) -exit scripts/timing_report.tcl \
	    > $(TIMING_DIR)/$$mode/$$corner/session.log 2>&1 || { tail -5 $(TIMING_DIR)/$$mode/$$corner/session.log; failed=1; }; \
	done; done; [ $$failed -eq 0 ]
	python3 scripts/timing_tables.py --reports $(TIMING_DIR) --layout $(VIEWS_DEF) --commit $(TIMING_COMMIT) \
	  --out doc/timing.rst

# PARASITICS COMPARISON
# The views' SPEF against the sign-off command's extraction of the same
# layout, net by net, read from the last whole sign-off run.
.PHONY: spef-compare

spef-compare: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/spef_compare.py $(VIEWS_DIR)/$(TOP)_$$corner.spef \
	    $(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef || exit 1; \
	done

# Each SPEF's net resistance, fitted to the final DEF's wires at the
# layers' default widths and to its vias, for the nets of each
# non-default rule and for plain signal nets (runs/spef_compare.rst).
.PHONY: ndr-resistance

ndr-resistance: $(VIEWS_DEF) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner"; \
	  python3 scripts/ndr_resistance.py $(LEF_TECH) $(VIEWS_DEF) $(VIEWS_DIR)/$(TOP)_$$corner.spef \
	    $(BUILD)/signoff/$(TOP)/parasitics/$$corner.spef || exit 1; \
	done

# The wide clock nets extracted once more with their rule taken off, so
# at the default width, against the views and the sign-off extraction, and
# the core_clk arrivals on each extraction (runs/spef_compare.rst).
NDR_WIDTH_DIR := $(BUILD)/ndr_width
NDR_WIDTH_RULE := clock_structure
NDR_WIDTH_VIEWS := $(VIEW_CORNERS)

.PHONY: ndr-width

ndr-width: $(VIEWS_DEF) $(foreach view,$(NDR_WIDTH_VIEWS),$(VIEWS_DIR)/$(TOP)_$(view).spef) $(FLOW_SETUP) \
  flow/extraction.tcl scripts/extract_def.tcl scripts/ndr_capacitance.py scripts/clock_check.tcl
	rm -rf $(NDR_WIDTH_DIR)
	@mkdir -p $(NDR_WIDTH_DIR)
	python3 scripts/ndr_capacitance.py strip $(VIEWS_DEF) $(NDR_WIDTH_RULE) $(NDR_WIDTH_DIR)/default_width.def
	@for view in $(NDR_WIDTH_VIEWS); do \
	  corner=$${view%%_*}; \
	  echo "$$view"; \
	  CORNERS=$$corner BUILD_DIR=$(BUILD) NUM_THREADS=$(THREADS) EXTRACT_DEF=$(NDR_WIDTH_DIR)/default_width.def \
	    EXTRACT_SPEF=$(NDR_WIDTH_DIR)/default_width_$$view.spef $(LAYOUT_TOOL) -exit scripts/extract_def.tcl \
	    > $(NDR_WIDTH_DIR)/extract_$$corner.log 2>&1 || { tail -20 $(NDR_WIDTH_DIR)/extract_$$corner.log; exit 1; }; \
	  python3 scripts/ndr_capacitance.py compare $(VIEWS_DEF) $(NDR_WIDTH_RULE) \
	    views=$(VIEWS_DIR)/$(TOP)_$$view.spef default_width=$(NDR_WIDTH_DIR)/default_width_$$view.spef \
	    signoff=$(BUILD)/signoff/$(TOP)/parasitics/$$view.spef || exit 1; \
	  for extraction in views default_width; do \
	    spef=$(VIEWS_DIR)/$(TOP)_$$view.spef; \
	    [ $$extraction = views ] || spef=$(NDR_WIDTH_DIR)/default_width_$$view.spef; \
	    log=$(NDR_WIDTH_DIR)/clock_$${extraction}_$$corner.log; \
	    BUILD_DIR=$(BUILD) CORNERS=$$corner CLOCK_DB=$(ECO_DB) SPEF=$$spef \
	      $(LAYOUT_TOOL) -exit scripts/clock_check.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    echo "  core_clk on $$extraction:"; \
	    grep -E '^clock check [a-z]+: (insertion|skew)' $$log | sed 's/^/    /' | grep . || exit 1; \
	  done; \
	done
