# STRICT ANTENNA RULES
# About 80 minutes on this die, so it stays out of make signoff.
.PHONY: antenna-strict antenna-strict-test

antenna-strict: $(FINAL_GDS)
	scripts/antenna_strict.sh $(FINAL_GDS) $(TOP) $(FINAL_DIR)/antenna $(THREADS)

# The check must fail on a floating Metal2 plate and on one driven only
# through Metal3, which the kit's deck passes, and pass on the cell alone.
ANTENNA_TEST_DIR := $(BUILD)/antenna-test

antenna-strict-test:
	@mkdir -p $(ANTENNA_TEST_DIR); failed=0; \
	for case in bad driven good; do \
	  case $$case in bad) opts= ; want=1 ;; driven) opts=--driver; want=1 ;; good) opts='--plate 0'; want=0 ;; esac; \
	  $(KLAYOUT_PYTHON) scripts/antenna_bad_case.py $(ANTENNA_TEST_DIR)/$$case.gds $$opts || exit 2; \
	  scripts/antenna_strict.sh $(ANTENNA_TEST_DIR)/$$case.gds antenna_case $(ANTENNA_TEST_DIR)/$$case 2 \
	    > $(ANTENNA_TEST_DIR)/$$case.log; status=$$?; tail -1 $(ANTENNA_TEST_DIR)/$$case.log; \
	  if [ $$want -eq 1 ] && ! grep -q '^  Ant.b_Metal2:' $(ANTENNA_TEST_DIR)/$$case.log; then status=no-Metal2-marker; fi; \
	  if [ "$$status" = $$want ]; then echo "antenna-strict-test: $$case case gave $$status, as it must"; \
	  else echo "antenna-strict-test: FAIL, the $$case case gave $$status, not $$want"; failed=1; fi; \
	done; [ $$failed -eq 0 ]
