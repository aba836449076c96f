TOP := epu_chip
BUILD := build
THREADS ?= 4
MUTANTS ?= 1

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# KIT VIEWS
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEF_TECH := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
BOND_PAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
BOND_PAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

# SOURCES
RTL_FILES := $(shell grep -v '^\#' rtl/files.f)
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all synth equivalence ci clean files check-files flow-checks FORCE \
  ci-check-files ci-bench ci-mutants ci-place ci-flow-checks ci-equivalence-place ci-early \
  ci-floorplan-check ci-antenna-strict-test
all: synth

include tools/tools.mk
include tools/scan.mk

# INPUT HASHES
# A result depends on the hash file of its inputs, which is rewritten only
# when the content of the inputs or the tool versions change. A stage is
# then redone for a change of content, never for a change of date.
# $(call input_hash,HASH_FILE,INPUT_FILES)
define input_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# FILE LIST
# rtl/files.f names every committed RTL file, the package first.
files:
	@{ echo rtl/epu_pkg.sv; git ls-files 'rtl/*.sv' | grep -vx rtl/epu_pkg.sv; } > rtl/files.f

check-files:
	@diff <({ echo rtl/epu_pkg.sv; git ls-files 'rtl/*.sv' | grep -vx rtl/epu_pkg.sv; }) rtl/files.f \
	  || { echo "rtl/files.f is out of date: run make files"; exit 1; }

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := rtl/files.f $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk \
  $(LIB_SLOW) $(LEF_TECH)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synth_command)
	@cat $(SYNTH_DIR)/counts

# FLOOR PLAN AND PLACEMENT
PLACE_DEF := $(BUILD)/place/$(TOP).def

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
-include flow/backend.mk
-include flow/finish.mk
-include flow/views.mk
-include flow/antenna.mk
else
floorplan place:
	@echo "flow/flow.mk is missing, so there is no layout flow yet"; exit 1
endif

# LAYOUT CHECKS
# The checks also write the placed netlist, which the equivalence check and
# the scan shift check read.
FLOW_CHECKS_DIR := $(BUILD)/place/checks
FLOW_CHECKS_INPUTS := $(PLACE_DEF) $(SDC_FUNC) $(SDC_SHIFT) scripts/ci_flow_checks.tcl tools/tools.mk

flow-checks: $(FLOW_CHECKS_DIR)/passed

$(FLOW_CHECKS_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(FLOW_CHECKS_INPUTS))

$(FLOW_CHECKS_DIR)/passed: $(FLOW_CHECKS_DIR)/inputs.sha256
	rm -f $@
	$(flow_checks_command)
	touch $@

$(FLOW_CHECKS_DIR)/$(TOP).v: $(FLOW_CHECKS_DIR)/passed

# EQUIVALENCE
# The synthesized netlist is checked with scan_en free. The placed and final
# netlists carry the scan chains, so scan_en is held at 0 and scan_out is
# left out. The final one is the hand-off netlist of make views, whose bond
# pads, pad fillers and corners have no logic and are left out.
EQUIV_STAGE ?= synth
EQUIV_DIR := $(BUILD)/equivalence/$(EQUIV_STAGE)
ifeq ($(EQUIV_STAGE),synth)
EQUIV_NETLIST := $(SYNTH_NETLIST)
EQUIV_CONSTANTS :=
EQUIV_REMOVE_PORTS :=
else ifeq ($(EQUIV_STAGE),place)
EQUIV_NETLIST := $(FLOW_CHECKS_DIR)/$(TOP).v
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVE_PORTS := scan_out
else ifeq ($(EQUIV_STAGE),final)
EQUIV_NETLIST := $(BUILD)/views/$(TOP).v
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVE_PORTS := scan_out
EQUIV_REMOVE_CELLS := ^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+)$$
else
$(error EQUIV_STAGE is synth, place or final)
endif
EQUIV_INPUTS := $(EQUIV_NETLIST) rtl/files.f $(RTL_FILES) $(EQUIV_TOOL_FILES) tools/tools.mk $(LIB_SLOW) \
  scripts/remove_cells.awk

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(EQUIV_INPUTS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(if $(EQUIV_REMOVE_PORTS),$(call remove_ports,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/net.v),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v)
	$(if $(EQUIV_REMOVE_CELLS),awk -v cells='$(EQUIV_REMOVE_CELLS)' -f scripts/remove_cells.awk \
	  $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/logic.v && mv $(EQUIV_DIR)/in/logic.v $(EQUIV_DIR)/in/net.v)
	$(equivalence_reference)
	$(equivalence_job)
	$(equivalence_run)
	touch $@

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary counts
# them. The mutants, with MUTANTS=1, run only on a bench that passes.
CI_STEPS := check-files model bench $(if $(filter 1,$(MUTANTS)),mutants) place flow-checks \
  equivalence-place early floorplan-check antenna-strict-test

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ $$step = mutants ] && [ -n "$$bench_failed" ]; then \
	    failed=$$((failed + 1)); echo "=== mutants not run, as the bench failed"; continue; fi; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; \
	    [ $$step = bench ] && bench_failed=1; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-check-files: check-files

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(THREADS)

ci-model:
	python3 model/test_model.py

ci-place: place

ci-flow-checks: flow-checks

ci-equivalence-place:
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=place

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

ci-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check

ci-antenna-strict-test: antenna-strict-test

# SIGN-OFF
# The chip is built to GDS and its views are written, then the sign-off
# command runs whole and the project's own checks follow, each to its own
# log. The own checks run even when the verdict fails, so that the summary
# is complete. The netlist checks read the hand-off netlist.
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
OWN_DIR := $(BUILD)/signoff/own
FINAL_NETLIST := $(BUILD)/views/$(TOP).v
OWN_CHECKS := scan-shift reset-xcheck clock-check tm2-spacing current-density floorplan-check \
  signal-layers
OWN_CHECK_SETTINGS := SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST)

.PHONY: signoff own-checks current-density signal-layers ir-picture power-split final-picture

signoff:
	$(MAKE) --no-print-directory synth floorplan pdn place cts route eco gds views
	@mkdir -p $(OWN_DIR); \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) > $(BUILD)/signoff/run.log 2>&1; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff/run.log | tail -1); \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	echo "=== summary"; \
	echo "sign-off command  $${verdict:-no verdict}, see $(BUILD)/signoff/run.log"; \
	cat $(OWN_DIR)/summary.txt; \
	case "$$verdict" in "SIGNOFF PASS" | "SIGNOFF OPEN") ;; *) exit 1 ;; esac; \
	[ $$own -eq 0 ]

own-checks:
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/summary.txt; passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(OWN_CHECK_SETTINGS) > $(OWN_DIR)/$$check.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-17s %s  %s\n' $$check $$result "$$(grep -v '^make' $(OWN_DIR)/$$check.log | tail -1)" >> $(OWN_DIR)/summary.txt; \
	done; \
	cat $(OWN_DIR)/summary.txt; \
	echo "own checks: $$passed passed, $$failed failed, logs in $(OWN_DIR)"; \
	[ $$failed -eq 0 ]

# The routed signal wires stay on Metal1 to Metal5; the ports' pad pins,
# which the kit draws up to TopMetal2, are not wires.
signal-layers:
	python3 scripts/signal_layers.py $(BUILD)/final/$(TOP).def

current-density:
	python3 scripts/current_density.py --run $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG)

# The layout picture in runs/ is drawn from the final DEF, with its palette
# cut to 64 colours to keep the file small.
FINAL_PICTURE := $(BUILD)/final/$(TOP).png

final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl $(BOND_PAD_LEF)
	DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	  scripts/layout_picture.tcl > $(BUILD)/final/picture.log 2>&1 || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

# The power split in doc/signoff.rst comes from the last sign-off run.
power-split:
	python3 scripts/power_split.py $(SIGNOFF_DIR)/power/instances.tsv

# The picture of the VDD drop in runs/ comes from the last sign-off run.
ir-picture:
	python3 scripts/ir_picture.py $(SIGNOFF_DIR)/ir/VDD.voltage.csv runs/ir_vdd.png

# CLEAN
clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equivalence $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/signoff

FORCE:
