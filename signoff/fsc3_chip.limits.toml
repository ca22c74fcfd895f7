# Humenne-FSC three-lane derivative, chip: pad ring and core, the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 200

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "eng_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["host_ready"]
modes = ["func"]
output_ns = [0.0, 0.0]
against = "pin"

[[timing.port]]
name = ["eng_data*", "eng_valid", "eng_sol"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["eng_stall"]
modes = ["func"]
input_ns = [2.0, 9.0]
against = "pin"

[[timing.port]]
name = ["ring_in", "ring_en"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput with three lanes, the engine's 50 Mpx/s, from the workload's FIGURE mpx_per_s line
[[goal]]
figure = "bench_mpx_per_s"
min = 50.0

# Die outline fixed at RTL freeze, 4,380 x 1,752 um
[[goal]]
figure = "die_area_um2"
max = 7673760
