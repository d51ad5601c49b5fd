# Chinle-IEX integer execution cluster: limits from the specification
kind = "block"
kit = "asap7"
cells = 170000                     # ceiling: twice the 85,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 2.0   # each payload macro

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in the functional mode, as shares of each port's own clock
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "load_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "result_*"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput and latency from the sustained testbench run
[[goal]]
figure = "bench_ops_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_dependent_adds_per_cycle"
min = 1.0

[[goal]]
figure = "bench_issue_to_result_cycles"
max = 7

# Outline at RTL freeze: the die that 56% starting utilization gives the frozen netlist
# with its scan flops and the ten payload macros, 186.246 x 125.820 um (23,433.5 um2)
[[goal]]
figure = "die_area_um2"
max = 23434

# Release 1.1: standard-cell power of the workload at TT, the payload macros' estimate left
# out; 10% below the 28.16 mW of release 1.0
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 25.3
