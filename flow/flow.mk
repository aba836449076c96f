# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so a
# later run starts again from the stage whose inputs changed.
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place

FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP).odb
PDN_DB := $(PDN_DIR)/$(TOP).odb
PLACE_DB := $(PLACE_DIR)/$(TOP).odb

FLOW_SETUP := flow/setup.tcl $(BOND_PAD_LEF) tools/tools.mk
FLOORPLAN_INPUTS := $(FLOW_SETUP) flow/flow.mk flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
  flow/scan_swap.tcl $(SYNTH_NETLIST)
PDN_INPUTS := $(FLOW_SETUP) flow/pdn.tcl
PLACE_INPUTS := $(FLOW_SETUP) flow/place.tcl $(wildcard flow/scan_stitch.tcl) $(SDC_FUNC) \
  $(PRE_PLACE_TCL) $(POST_PLACE_TCL)

# Hook scripts for the layout tool are named by tools/tools.mk.
FLOW_HOOKS := POST_SETUP_TCL POST_FLOORPLAN_TCL POST_PDN_TCL PRE_PLACE_TCL POST_PLACE_TCL
# The outline was frozen with the RTL: a 2,468.64 x 2,472.12 um core, the
# whole sites and rows at or above this side.
CORE_SIDE ?= 2468.5

FLOW_ENV := CORE_SIDE=$(CORE_SIDE) BUILD_DIR=$(BUILD) NUM_THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) \
  $(foreach hook,$(FLOW_HOOKS),$(hook)=$($(hook)))

# $(call flow_stage,SCRIPT,LOG)
define flow_stage
	@mkdir -p $(dir $(2))
	$(FLOW_ENV) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: floorplan pdn place layout-picture floorplan-check

floorplan: $(FLOORPLAN_DB)
	@cat $(FLOORPLAN_DIR)/outline.txt

pdn: $(PDN_DB)

place: $(PLACE_DEF)

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST)
	$(call input_hash,$@,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	$(call flow_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -E '^(outline|scan swap):' $(FLOORPLAN_DIR)/floorplan.log

$(PDN_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(PDN_INPUTS))

$(PDN_DB): $(PDN_DIR)/inputs.sha256 $(FLOORPLAN_DB)
	$(call flow_stage,flow/pdn.tcl,$(PDN_DIR)/pdn.log)
	@grep -E 'PSM-0040|pad link' $(PDN_DIR)/pdn.log

$(PLACE_DIR)/inputs.sha256: FORCE
	$(call input_hash,$@,$(PLACE_INPUTS))

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha256 $(PDN_DB)
	$(call flow_stage,flow/place.tcl,$(PLACE_DIR)/place.log)
	@head -3 $(PLACE_DIR)/timing.rpt

$(PLACE_DB): $(PLACE_DEF)

# PICTURE
LAYOUT_PICTURE := $(PLACE_DIR)/$(TOP).png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(PLACE_DEF) scripts/layout_picture.tcl $(BOND_PAD_LEF)
	DEF=$(PLACE_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	  scripts/layout_picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# PAD ORDER
# doc/pad_order.rst is generated from the placed database.
PAD_ORDER := doc/pad_order.rst

.PHONY: pad-order

pad-order: $(PLACE_DEF) scripts/pad_order.tcl $(BOND_PAD_LEF)
	DEF=$(PLACE_DEF) PAD_ORDER=$(PAD_ORDER) $(LAYOUT_TOOL) -no_init -exit scripts/pad_order.tcl \
	  > $(PLACE_DIR)/pad_order.log 2>&1; status=$$?; grep '^pad order' $(PLACE_DIR)/pad_order.log; exit $$status

# FLOORPLAN CHECK
define floorplan_check_command
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --outline $(FLOORPLAN_DIR)/outline.txt \
	  --scan $(FLOORPLAN_DIR)/scan_swap.txt
endef

floorplan-check: $(PLACE_DEF)
	$(floorplan_check_command)
