# Tile takes no feed beat before the first window start after reset
level = "mlse_tile"
rtl = ["rtl/tile/mlse_feed.sv"]

# Started flag beside the feed port register
[[cell]]
name = "started"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:started_next"
QN = "new:started_n"

[[cell]]
name = "started_true"
kind = "INV"
[cell.pins]
A = "new:started_n"
Y = "new:started"

# Set on a start beat, cleared by the feed's reset
[[cell]]
name = "started_set"
kind = "AO22"
[cell.pins]
A1 = "pin:u_reset.reset[0]$_DFF_P_/QN"
A2 = "new:started"
B1 = "pin:u_feed.port_valid$_SDFF_PP0_/D"
B2 = "pin:u_feed.port_start$_DFF_P_/D"
Y = "new:started_next"

# Beat taken: a start beat, or any beat once started
[[cell]]
name = "beat_taken"
kind = "AO22"
[cell.pins]
A1 = "pin:u_feed.port_valid$_SDFF_PP0_/D"
A2 = "pin:u_feed.port_start$_DFF_P_/D"
B1 = "pin:u_feed.port_valid$_SDFF_PP0_/D"
B2 = "new:started"
Y = "new:port_valid_next"

[[reconnect]]
pin = "u_feed.port_valid$_SDFF_PP0_/D"
net = "new:port_valid_next"
