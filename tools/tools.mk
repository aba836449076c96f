# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
POPPY ?= poppy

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
EQCHECK_JOB := tools/eqcheck.yaml.in

define eqcheck_reference
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) --all-boxes \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVE_PORTS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings -f rtl/files.f \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
endef

# The pads are read from eqcheck_pads.lib, which gives their logic, in
# place of the kit's pad views.
EQCHECK_LIBERTY = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIB_SLOW)) in/pads.lib

define eqcheck_job
	cp tools/eqcheck_pads.lib $(EQ_DIR)/in/pads.lib
	sed -e 's|@TOP@|$(TOP)|g' \
	  -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)',)|; s|,]|]|" \
	  -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	  -e 's|@THREADS@|$(THREADS)|' \
	  $(EQCHECK_JOB) > $(EQ_DIR)/job.yaml
endef

define eqcheck_run
	cd $(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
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
	  $(LAYPNR) -exit scripts/ci_flow_checks.tcl > $(FLOW_CHECKS_DIR)/checks.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL|PASS)' $(FLOW_CHECKS_DIR)/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW_CHECKS_DIR)/checks.log; exit 1; fi
	CHECK_SDC=$(SDC_SHIFT) CHECKS_DIR=$(FLOW_CHECKS_DIR)/shift \
	  $(LAYPNR) -exit scripts/ci_flow_checks.tcl > $(FLOW_CHECKS_DIR)/shift/checks.log 2>&1; \
	  status=$$?; grep -E '^(check|FAIL|PASS)' $(FLOW_CHECKS_DIR)/shift/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW_CHECKS_DIR)/shift/checks.log; exit 1; fi
endef
