# THE KIT'S EXTRA DRC RULES
# make signoff runs the kit's main and density rules. The extra rules add
# over an hour on this die, and a release of over 10,000 cells leaves them
# out, so the sign-off configuration sets decks.extra_rules to false. This
# target runs the drc check alone with them: the sign-off command reads a
# copy of the configuration, made at run time, in which only that line
# differs. It fails unless drc passes with the extra rules run.
.PHONY: drc-extra
DRC_EXTRA_DIR := $(BUILD)/drc-extra

drc-extra: $(FINAL_GDS)
	@mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/$(TOP).toml
	@diff $(SIGNOFF_CONFIG) $(DRC_EXTRA_DIR)/$(TOP).toml | grep -qx '> extra_rules = true' || \
	  { echo "drc-extra: no line 'extra_rules = false' in $(SIGNOFF_CONFIG)"; exit 2; }
	signoff run $(DRC_EXTRA_DIR)/$(TOP).toml --only drc --out $(DRC_EXTRA_DIR)/run -j $(THREADS) -v \
	  > $(DRC_EXTRA_DIR)/run.log 2>&1; cat $(DRC_EXTRA_DIR)/run.log
	@if grep -q 'extra rules were not run' $(DRC_EXTRA_DIR)/run.log; then \
	  echo "drc-extra: FAIL, the extra rules were not run"; exit 1; fi
	@grep -q '^PASS *drc ' $(DRC_EXTRA_DIR)/run.log || { echo "drc-extra: FAIL, drc did not pass"; exit 1; }
	@echo "drc-extra: drc passed with the kit's extra rules"
