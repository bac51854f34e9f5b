# Limits of the 1.25 GHz speed grade, the project's own file. It carries
# every bar of the specification's limits for this level unchanged, except
# the core clock's period in the functional mode: 0.800 ns in place of
# 0.889 ns. The specification's limits for the 1.125 GHz product are not
# changed; they stay in mlse_tile.limits.toml.
#
# MLSE tile: one engine, hardened eight times under the top

kind = "block"
kit = "asap7"

# Planned size is 28,000 cells; the bar is twice that, because synthesis
# settings alone move the count by half.
cells = 56000

[limits]
# Static IR drop is 3% per rail for tile and top together: 0.5% inside the tile.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: the grade's period
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 54% utilization of the synthesized cells with scan
# flops gives a die of 78.15 x 78.15 um (6,107 um2); 2% either way.
[[goal]]
figure = "die_area_um2"
min = 5985
max = 6230
