# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
POPPY ?= poppy

# The rest of the project calls the layout tool by this name.
LAYOUT_TOOL = $(LAYPNR)

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl

define synth_command
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) $(SYNTH_SCRIPT) top $(TOP) files rtl/files.f sdc $(SDC_FUNC) \
	  libs '$(LIB_SLOW)' tech_lef $(LEF_TECH) out $(SYNTH_DIR) threads $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning: \[SDC)' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/sdc_warnings.txt || true
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a
# link, so each job runs in the real folder with its inputs in in/.
EQUIV_JOB := tools/eqcheck.yaml.in
EQUIV_TOOL_FILES := $(EQUIV_JOB) tools/eqcheck_pads.lib tools/remove_ports.awk

define equivalence_reference
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) --all-boxes \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings -f rtl/files.f \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
endef

# Turns the named output ports of the top into plain wires.
# $(call remove_ports,NETLIST,COPY)
define remove_ports
	awk -v ports='$(EQUIV_REMOVE_PORTS)' -f tools/remove_ports.awk $(1) > $(2)
endef

# The pads are read from eqcheck_pads.lib, which gives their logic, in
# place of the kit's pad views.
EQUIV_LIBERTY = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIB_SLOW)) in/pads.lib

define equivalence_job
	cp tools/eqcheck_pads.lib $(EQUIV_DIR)/in/pads.lib
	sed -e 's|@TOP@|$(TOP)|g' \
	  -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,]|]|" \
	  -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
	  -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
endef

define equivalence_run
	cd $(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log eqcheck.log | tail -1; \
	  if [ $$status -ne 0 ]; then tail -20 run.log; echo "eqcheck exit $$status"; exit 1; fi
endef

# LAYOUT HOOKS
# Scripts of laypnr's own commands that the flow sources at these points.
POST_SETUP_TCL ?=
POST_FLOORPLAN_TCL ?=
POST_PDN_TCL ?=
PRE_PLACE_TCL ?= tools/noise_cures_off.tcl
POST_PLACE_TCL ?=
PRE_CTS_TCL ?= tools/noise_cures_off.tcl
POST_CTS_TCL ?=
PRE_ROUTE_TCL ?= tools/noise_cures_off.tcl
POST_ROUTE_TCL ?=

# LAYOUT CHECKS
# The placed design is checked once with each mode's constraints.
define flow_checks_command
	mkdir -p $(FLOW_CHECKS_DIR)/shift
	CHECK_SDC=$(SDC_FUNC) CHECKS_DIR=$(FLOW_CHECKS_DIR) \
	  $(LAYOUT_TOOL) -exit scripts/ci_flow_checks.tcl > $(FLOW_CHECKS_DIR)/checks.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL|PASS)' $(FLOW_CHECKS_DIR)/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW_CHECKS_DIR)/checks.log; exit 1; fi
	CHECK_SDC=$(SDC_SHIFT) CHECKS_DIR=$(FLOW_CHECKS_DIR)/shift \
	  $(LAYOUT_TOOL) -exit scripts/ci_flow_checks.tcl > $(FLOW_CHECKS_DIR)/shift/checks.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL|PASS)' $(FLOW_CHECKS_DIR)/shift/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW_CHECKS_DIR)/shift/checks.log; exit 1; fi
endef
