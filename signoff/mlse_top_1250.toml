# MLSE top, 1.25 GHz speed grade: sign-off configuration
#
# As the 1.125 GHz product's configuration, with the grade's limits, design
# file and build (make GRADE=1250), the tile of the same grade, and the core
# period of 800 ps passed to the constraints of each mode.
include = ["signoff/mlse_top_1250.limits.toml", "flow/mlse_top/bumps.toml"]
design = "designs/mlse_top_1250.json"

[files]
synth = "build/g1250/mlse_top/synth.v"
def = "build/g1250/mlse_top/final.def"
gds = "build/g1250/mlse_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# Hardened tile of the same grade, with the views that the tile's flow
# writes and the grade's sign-off run of the tile
[[macro]]
name = "mlse_tile"
report = "build/signoff/mlse_tile_1250/report.json"
lef = "build/g1250/mlse_tile/views/mlse_tile.lef"
gds = "build/g1250/mlse_tile/views/mlse_tile.gds"
lib = { slow = "build/g1250/mlse_tile/views/mlse_tile_slow.lib", typical = "build/g1250/mlse_tile/views/mlse_tile_typical.lib", fast = "build/g1250/mlse_tile/views/mlse_tile_fast.lib" }

# Kit SRAMs with the project's own models, because the kit's model of the
# input SRAM ORs its writes and the reorder SRAM ships without one
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan flops and the top's chains are added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains 16 to 20 are stitched after placement"

# Register bridge: request and acknowledge levels through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.ack_level"]
reason = "four-phase handshake of the register bridge"

# Register bridge: address, data and read data held while their level is up
[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_rdata"]
reason = "held stable from before the request or acknowledge level rises until after it falls"

# Resets from the pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

# The same in the shift mode, where scan_en is timed and not held, so the
# reset pins reach the synchronizers through the scan flops' data inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain, in a capture after a shift"

# Tile scan inputs, wired from the top's ports to each tile's chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in the functional mode, so no tile flop takes its scan input, and the tester holds scan_in"

# Register write data outside the two 10-bit fields
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the parameter registers store bits 9:0 and 25:16 only, STATUS clears by bits 1 to 3 and 5 and ENGINE_ENABLE stores bits 7:0, as the register map says, so these bits are read by nothing"

# A late read of an input SRAM, whose gated clock holds its output, fails the
# bench through the RTL's read-data assertion
[[fault]]
patch = "tests/faults/sram_late_read.patch"
fails = "bench"
