# Limits of the 1.25 GHz speed grade, the project's own file. It carries
# every bar of the specification's limits for this level unchanged, except
# the core clock's period in the functional mode: 0.800 ns in place of
# 0.889 ns. The specification's limits for the 1.125 GHz product are not
# changed; they stay in mlse_top.limits.toml.
#
# MLSE top: SRAM spine, field model, register port and eight tiles

kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 18,000 cells; the bar is twice that.
cells = 36000

[limits]
# Static IR drop is 3% per rail for tile and top together: 2.5% in the top.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

# Core clock, functional mode: the grade's period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# Register-port clock, functional mode, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Sample input, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Decision output, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, against the tester's 5 ns cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: decided symbols per cycle at the full input rate
[[goal]]
figure = "bench_decided_per_cycle"
min = 7.0
