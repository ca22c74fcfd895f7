# Humenne-FSC core partition: the late change, an ECO on the frozen database
include = "signoff/fsc_core.limits.toml"
design = "designs/fsc_core_eco.json"

[files]
synth = "build/core_late_synth/results/ihp-sg13g2/fsc_core/base/1_2_yosys.v"
def = "build/core/results/ihp-sg13g2/fsc_core/late_eco/6_final.def"
gds = "build/core/results/ihp-sg13g2/fsc_core/late_eco/6_final.gds"

# Everything but the patched logic stays where the frozen database has it
[frozen]
start = "build/core/results/ihp-sg13g2/fsc_core/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Instance difference against the frozen netlist, in percent: added, removed
# and resized cells over the frozen count, which is the final count less the
# added cells and with the removed ones
[[goal]]
figure = "instance_difference_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 2.0


# Pad views, for the chip around the core in the bench
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/fsc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fsc_core_shift.sdc"]

# Port budgets at the core pins
# The chip budgets less the pad and chip wire delays at the slow and fast corners, with an allowance for the core's own clock latency.
[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func"]
input_ns = [-0.15, 5.05]

[[timing.port]]
name = ["host_ready"]
modes = ["func"]
output_ns = [1.55, 6.40]

[[timing.port]]
name = ["eng_stall"]
modes = ["func"]
input_ns = [0.85, 10.05]

[[timing.port]]
name = ["eng_data*", "eng_valid", "eng_sol"]
modes = ["func"]
output_ns = [1.55, 14.40]

[[timing.port]]
name = ["ring_in", "ring_en"]
modes = ["func"]
input_ns = [0.85, 19.05]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [1.55, 26.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.35, 11.05]
output_ns = [1.55, 16.90]

# The input pad drives a core pin about as strongly as a four-fold buffer. The load is the longest chip wire (1,750 um) and an output pad.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 225
against = "mean"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after placement, so the netlist is compared in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data where a chain passes from one clock tree to another"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every domain reset is rst_n itself, bypassing the synchronizers, and the shift simulation holds it high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the die reset enters one reset synchronizer for each domain, and each FIFO side is reset by its own domain only"

# Host FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.write_gray", "u_host_rx.read_gray"]
reason = "Gray-coded host FIFO pointers, one two-flop synchronizer for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.enable_core"]
reason = "receive enable from the parser, a level that the host side synchronizes"

# Output FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_output.commit_gray", "u_output.lines_gray", "u_output.read_gray"]
reason = "Gray-coded output FIFO commit and read pointers and committed-line count, one two-flop synchronizer for each bit"

# Configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.core_ack", "u_ring.host_ack", "u_ring.eng_ack"]
reason = "update request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame", "u_ring.load_phase"]
reason = "ring fields and the update phase are loaded into a domain's shadows only on a synchronized request, and the ring holds them until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.resync_q", "u_ring.band_busy_q", "u_ring.band_count_gray", "u_ring.overflow_q", "u_ring.underrun_q"]
reason = "status levels and the Gray-coded band count, registered in their own domain and synchronized into the ring clock"

# Port cases: the band handover while the last line's edge walk runs, the first beats after
# a reset with host_ready low, and the engine's wait at the start of each 400-pixel line
[[extra_bench]]
top = "fsc_port_tb"
files = ["build/eco/src/rtl/fsc_chip.v", "build/eco/src/tb/fsc_model.sv", "build/eco/src/tb/fsc_host_driver.sv", "build/eco/src/tb/fsc_ring_driver.sv", "build/eco/src/tb/fsc_engine_monitor.sv", "tests/fsc_port_tb.sv"]
plusargs = ["+test=band_handover", "+test=band_walk", "+test=ready_after_reset", "+test=ready_after_host_reset", "+test=line_start"]

# Coverage
[[coverage.exclude]]
module = "fsc_host_parser"
text = ["else if (discard & cfg_resume)"]
reason = "the receiver is held from the cycle after the parser starts to discard, so the parser has emptied the host FIFO long before a resume can arrive through a later ring update, and a resume in the update that causes the abort comes while the abort still holds; the parser therefore leaves discard in the cycle of every resume"

[[coverage.exclude]]
module = "fsc_host_parser"
text = ["default: begin"]
reason = "the command state is never given the codes 6 and 7"

# The kit's extra DRC rules are left out over 10,000 cells, as at a release.
# The core carries its own density fill, so its run judges the density rules.
[decks]
extra_rules = false
density = true
