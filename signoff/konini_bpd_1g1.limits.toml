# Konini-BPD sign-off limits of the 1.1 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 102000                 # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail, 4.4 mW per SRAM macro

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.4 }    # 4 mW at full access at 1.0 GHz, scaled to 1.1 GHz

# core clock, 1.1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# west, syndrome intake: 450 ps of 1.0 ns, the same share of the period
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# east, weights to the matcher: 400 ps of 1.0 ns, the same share of the period
[[timing.port]]
name = "wt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# south, configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_step_cycles"
max = 4300

[[goal]]
figure = "bench_iteration_cycles"
max = 264

# outline of release 1.2: 184.120 x 131.520 um
[[goal]]
figure = "die_area_um2"
min = 24215.0
max = 24216.0
