# MLSE tile, 1.25 GHz speed grade: sign-off configuration
#
# As the 1.125 GHz product's configuration, with the grade's limits, design
# file and build (make GRADE=1250), and the core period of 800 ps passed to
# the constraints of each mode.
include = "signoff/mlse_tile_1250.limits.toml"
design = "designs/mlse_tile_1250.json"

[files]
synth = "build/g1250/mlse_tile/synth.v"
def = "build/g1250/mlse_tile/final.def"
gds = "build/g1250/mlse_tile/final.gds"

# Tile ports in mode func, against the mean clock arrival at the tile's
# registers; the derivation is in the tile's port budgets of the layout flow
[[timing.port]]
name = ["feed_*", "tbl_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["dec_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock port in mode func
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

# Functional mode at 800 ps, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# Scan shift at 5 ns, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out low"
