# SCAN AND RESET CHECKS
# The defaults let make -f tools/scan.mk run these without the top-level
# Makefile, which may include this file instead.
TOP ?= epu_chip
BUILD ?= build
POPPY ?= poppy

SCAN_NETLIST ?= $(BUILD)/place/checks/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
RESET_NETLIST ?= $(BUILD)/synth/$(TOP).v

# Netlists run on the kit's cell models without their zero-delay specify
# blocks. Four states are the simulator's default.
SCAN_SHIFT_SIM := $(POPPY) sim --top scan_shift_tb --seed 1 -nospecify -f
RESET_RTL_SIM := $(POPPY) sim --top reset_xcheck_tb --seed 1 -f
RESET_NETLIST_SIM := $(POPPY) sim --top reset_xcheck_tb --seed 1 -nospecify -f

.PHONY: scan-shift reset-xcheck reset-xcheck-rtl reset-xcheck-netlist

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(BUILD)/scan_shift --simulator '$(SCAN_SHIFT_SIM)'

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --design rtl --files rtl/files.f \
	  --out $(BUILD)/reset_xcheck --simulator '$(RESET_RTL_SIM)'

reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py --design netlist --netlist $(RESET_NETLIST) \
	  --out $(BUILD)/reset_xcheck --simulator '$(RESET_NETLIST_SIM)'
