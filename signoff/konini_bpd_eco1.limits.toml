# Konini-BPD ECO 1 sign-off limits: the block's limits, from the specification
kind = "block"
kit = "asap7"
cells = 102000                 # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail, 4 mW per SRAM macro

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0 }    # estimate per macro at full access

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# west, syndrome intake
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# east, weights to the matcher
[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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

# fixed outline at RTL freeze: 184.120 x 131.520 um, 1.4:1 at 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 24215.0
max = 24216.0
