kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1364
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["obj_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram7_64x28 = 0.8

# THROUGHPUT AND LATENCY
[[goal]]
figure = "triplets_short_of_cap"
value = "min(56, 29 * bench_lanes) - bench_triplets_per_window"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 264

# OUTLINE, FIXED AT RTL FREEZE
# Die 241.542 x 172.53 um (1.4:1), from 56% utilization of the frozen RTL's
# placed cells and tables at 1.4:1 (physical design notes, "Outline at RTL
# freeze"). The frozen design and its kit-update ECO keep it.
[[goal]]
figure = "die_area_um2"
min = 41672
max = 41674
