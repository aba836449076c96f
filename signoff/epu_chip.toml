include = "signoff/epu_chip.limits.toml"
design = "design.json"
# The kit's density deck runs on one core and took 100 to 180 minutes on
# this die, by the machine's load; four times every tool's time-out gives
# it four hours.
patience = 4

[files]
synth = "build/synth/epu_chip.v"
def = "build/final/epu_chip.def"
gds = "build/final/epu_chip.gds"

# The layout is made from the kit's own views; the flow's platform copies
# lack the TopMetal via rules that the power grid uses. The bond pad is the
# open flow platform's, read where it is installed.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"

# CORNERS
# The pads' views are the I/O library's at the core supply of each corner.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# DECKS
# The kit's extra rules run beside the density rules, which take longer.
[decks]
extra_rules = true

# MODES

[[mode]]
name = "func"
sdc = ["constraints/epu_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epu_chip.shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts at once and is released by a two-flop synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers are bypassed, so the pad reset drives every register directly and the tester holds it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_gray", "u_core.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.clear_hold", "u_core.u_fifo.u_clear_sync.q"]
reason = "soft-reset request into adc_clk and its acknowledgement back, levels held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.u_fifo_ovf_sync.src_toggle", "u_core.u_fifo.u_trig_early_sync.src_toggle"]
reason = "status pulses carried as toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.req_toggle", "u_core.u_bridge.ack_toggle"]
reason = "ring handshake toggles, one a word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.mem"]
to = ["u_core.u_fifo.rd_data"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.req_write", "u_core.u_ring.req_addr", "u_core.u_ring.req_wdata"]
to = ["u_core.u_bridge.reg_write", "u_core.u_bridge.reg_addr", "u_core.u_bridge.reg_wdata"]
reason = "ring request word, held until acknowledged and taken behind the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_rdata"]
to = ["u_core.u_ring.ring_out", "u_core.u_ring.shift"]
reason = "read data held by the core and taken behind the synchronised acknowledgement toggle"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# OUTPUT PADS
# No output pad's Liberty limits reach the 10 pF board load, though its
# tables reach 15 pF, so the outside pins are held to the tables' range.

[[timing.macro_pin]]
name = ["u_pad_ring_out/pad", "u_pad_irq/pad", "u_pad_fault/pad", "u_pad_echo_clk/pad", "u_pad_echo_valid/pad", "g_pad_echo_data[*].u_pad/pad", "g_pad_scan_out[*].u_pad/pad"]
reason = "the board's 10 pF load lies beyond the output pad's Liberty limit of 2.1 pF and 1.2 ns but within its tables"

# POWER

# The power window runs from the last accumulated sample of a measurement to
# its record, with the next chirp arriving at 20 MS/s, so the figure is the
# pass's own power and not an average over idle time.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Feed points on the core supply pads' links into the core ring.
[power.sources]
VDD = [["TopMetal2", 2903.760, 1567.310], ["TopMetal2", 1047.990, 2907.240],
       ["TopMetal2", 2007.990, 2907.240], ["TopMetal2", 989.990, 351.120],
       ["TopMetal2", 2125.990, 351.120], ["TopMetal2", 351.120, 1627.920]]
VSS = [["TopMetal2", 2877.760, 1678.320], ["TopMetal2", 1238.770, 2881.240],
       ["TopMetal2", 2225.755, 2881.240], ["TopMetal2", 1140.370, 377.120],
       ["TopMetal2", 2275.970, 377.120], ["TopMetal2", 377.120, 1762.270]]

# FAULTS
# A fault of one line in the RTL that only a chosen bin with flat
# neighbours on the unmapped curve shows at the pins.

[[fault]]
patch = "tests/faults/plateau_guard.patch"
fails = "bench:run/test=modes"
