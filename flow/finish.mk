# FINISHING
# The DEF after the ECO stage becomes the GDS that sign-off reads: library
# layouts merged in, the kit's seal ring, then fill. FINISH_DEF may name the
# placed DEF to try the steps before a routed database exists.
FINISH_DEF ?= $(BUILD)/eco/$(TOP).def
FINISH_DIR := $(BUILD)/gds
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
MERGED_GDS := $(FINISH_DIR)/$(TOP).merged.gds
SEALRING_GDS := $(FINISH_DIR)/sealring.gds

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_RULES := $(KLAYOUT_TECH)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
KIT_LAYER_MAP := $(KLAYOUT_TECH)/tech/sg13g2.map

GDS_LEFS := $(LEF_TECH) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(BOND_PAD_LEF) $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
GDS_LIBRARIES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(BOND_PAD_GDS) \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

.PHONY: gds tm2-spacing tm2-spacing-test clean-finish

gds: $(FINAL_GDS) $(FINAL_DEF)

# SEAL RING
$(FINISH_DIR)/sealring.sha256: FORCE $(FINISH_DEF)
	$(call input_hash,$@,$(FINISH_DEF) flow/sealring.sh)

$(SEALRING_GDS): $(FINISH_DIR)/sealring.sha256 $(FINISH_DEF)
	flow/sealring.sh $(FINISH_DEF) $@ > $(FINISH_DIR)/sealring.log 2>&1 || { tail -20 $(FINISH_DIR)/sealring.log; exit 1; }
	@tail -1 $(FINISH_DIR)/sealring.log

# MERGE
$(FINISH_DIR)/merge.sha256: FORCE $(FINISH_DEF)
	$(call input_hash,$@,$(FINISH_DEF) flow/gds.py flow/finish.mk $(GDS_LEFS) $(GDS_LIBRARIES) $(KIT_LAYER_MAP))

$(MERGED_GDS): $(FINISH_DIR)/merge.sha256 $(FINISH_DEF) $(SEALRING_GDS)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINISH_DEF) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_LIBRARIES)) --map $(KIT_LAYER_MAP) \
	  --sealring $(SEALRING_GDS) --out $@ > $(FINISH_DIR)/gds.log 2>&1 \
	  || { grep -v '^Warning: No mapping' $(FINISH_DIR)/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(FINISH_DIR)/gds.log

# FILL
# The DEF is copied beside the GDS only once the GDS is whole, so the two
# always come from the same database. The routing stage's row fillers take
# Metal1 fill between their rails.
FILLER_CELLS := sg13g2_fill_*

$(FINISH_DIR)/fill.sha256: FORCE
	$(call input_hash,$@,flow/fill.py flow/finish.mk $(KIT_RULES))

$(FINAL_GDS): $(FINISH_DIR)/fill.sha256 $(MERGED_GDS)
	@mkdir -p $(FINAL_DIR)
	rm -f $(FINAL_DEF)
	$(KLAYOUT_PYTHON) flow/fill.py --gds $(MERGED_GDS) --out $@ --rules $(KIT_RULES) --threads $(THREADS) \
	  --filler-cells '$(FILLER_CELLS)' --report $(FINAL_DIR)/density.txt > $(FINISH_DIR)/fill.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/fill.log; exit 1; }
	@cat $(FINISH_DIR)/fill.log
	cp $(FINISH_DEF) $(FINAL_DEF)

$(FINAL_DEF): $(FINAL_GDS)
	cp $(FINISH_DEF) $@

# TOPMETAL2 SPACING
# Rule TM2.bR on the final layout, straps and rings included.
tm2-spacing: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(FINAL_GDS) --top $(TOP) | tee $(FINAL_DIR)/tm2_spacing.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a copy in which the wide line nearest a neighbour
# has moved 2 um toward it.
tm2-spacing-test: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(FINAL_GDS) --top $(TOP) --nudge 2 --out $(FINISH_DIR)/tm2_nudged.gds
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(FINISH_DIR)/tm2_nudged.gds --top $(TOP); status=$$?; \
	  rm -f $(FINISH_DIR)/tm2_nudged.gds; \
	  if [ $$status -eq 1 ]; then echo "tm2-spacing-test: the check failed on the moved line, as it must"; \
	  else echo "tm2-spacing-test: FAIL, the check gave $$status on the moved line"; exit 1; fi

clean-finish:
	rm -rf $(FINISH_DIR) $(FINAL_DIR)
