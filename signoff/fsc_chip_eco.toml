# Humenne-FSC chip: rebuilt around the core with the late change
include = "signoff/fsc_chip.limits.toml"
design = "designs/fsc_chip_eco.json"

# The DRC of the whole die, with the kit's main and extra rules, is the
# longest check. It took 23 minutes on six cores with the core judged in its
# own run, and up to 74 minutes a deck on four cores when it had to look
# inside the core, against a time-out of 180. Twice the time-outs leave room
# for a loaded machine.
patience = 2

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[files]
synth = "rtl/fsc_chip.v"
def = "build/chip_eco/fsc_chip_final.def"
gds = "build/chip_eco/fsc_chip.gds"

# The late change lies inside the core, and the chip's DEF comes out the same
# as the frozen chip's, so the frozen check, which refuses a start equal to
# the final layout, has nothing to compare here. scripts/check_unchanged.py
# holds the die, pins and placement to the frozen chip in make signoff, and
# the core's ECO configuration bounds the instance difference.

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The slow and fast corners again, with the core's shift-mode views
[[corner]]
name = "slow_1p08V_125C_shift"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "fast_1p32V_m40C_shift"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Core partition and its memories
[[macro]]
name = "fsc_core"
lef = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core.lef"
gds = "build/core/results/ihp-sg13g2/fsc_core/late_eco/6_final.gds"
lib = { slow = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core_slow.lib", typical = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core_typ.lib", fast = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core_fast.lib", slow_1p08V_125C_shift = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core_shift_slow.lib", fast_1p32V_m40C_shift = "build/core/results/ihp-sg13g2/fsc_core/late_eco/fsc_core_shift_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
# The core's views are written in each mode, so each mode has corners of its own
[[mode]]
name = "func"
sdc = ["sdc/fsc_chip_func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["sdc/fsc_chip_shift.sdc"]
corners = ["slow_1p08V_125C_shift", "fast_1p32V_m40C_shift"]

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_eng_data_*/pad", "u_pad_eng_valid/pad", "u_pad_eng_sol/pad", "u_pad_ring_out/pad"]
reason = "the board loads every output with 10 pF, above the pad's 2.1 pF limit at the slow corner but inside its delay tables, which reach 15 pF"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the core's flow swaps every flop for a scan flop and stitches eight chains after placement, so the netlist is compared in functional mode"

# Resets and test pins
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every domain reset inside the core is rst_n itself, and the shift simulation holds it high"

[[crossing]]
scheme = "other"
from = ["host_data"]
to = ["u_core.host_data"]
modes = ["func"]
reason = "host_data[7:0] are also the scan chain inputs, so inside the core they reach the first flop of each chain on clk besides the link capture flops on host_clk; scan_en holds that path idle in func mode, and the core's own whole run checks its crossings"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the die reset passes its pad straight to the core partition and meets no flip-flop at this level; the core's own whole run holds it to its reset synchronizers (crossings reset/rst_n passes there)"

# Coverage
[[coverage.exclude]]
module = "fsc_host_parser"
text = ["else if (discard & cfg_resume)"]
reason = "the receiver is held from the cycle after the parser starts to discard, so the parser has emptied the host FIFO long before a resume can arrive through a later ring update, and a resume in the update that causes the abort comes while the abort still holds; the parser therefore leaves discard in the cycle of every resume"

[[coverage.exclude]]
module = "fsc_host_parser"
text = ["default: begin"]
reason = "the command state is never given the codes 6 and 7"

# Test-mode capture bench
[[extra_bench]]
top = "fsc_test_mode_tb"
files = ["build/eco/src/tb/fsc_model.sv", "tests/fsc_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# Port cases: the band handover while the last line's edge walk runs, the first beats after
# a reset with host_ready low, and the engine's wait at the start of each 400-pixel line
[[extra_bench]]
top = "fsc_port_tb"
files = ["build/eco/src/tb/fsc_model.sv", "build/eco/src/tb/fsc_host_driver.sv", "build/eco/src/tb/fsc_ring_driver.sv", "build/eco/src/tb/fsc_engine_monitor.sv", "tests/fsc_port_tb.sv"]
plusargs = ["+test=band_handover", "+test=band_walk", "+test=ready_after_reset", "+test=ready_after_host_reset", "+test=line_start"]
