# STATUS bit 5 OVERFLOW, a sticky flag of ring overflow discards
level = "mlse_top"
rtl = ["rtl/top/mlse_register_file.sv"]

# Flag register beside the other STATUS flags
[[cell]]
name = "overflowed"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:overflowed_next"
QN = "new:overflowed_n"

# Overflow event: a dropped beat together with a discard
[[cell]]
name = "overflow_event"
kind = "AOI21"
[cell.pins]
A1 = "pin:u_writer.discard_events[0]$_SDFF_PP0_/QN"
A2 = "pin:u_writer.discard_events[1]$_SDFF_PP0_/QN"
B = "pin:u_writer.drop_event$_SDFF_PP0_/QN"
Y = "new:overflow_event"

# Write 1 to clear
[[cell]]
name = "clear_data"
kind = "INV"
[cell.pins]
A = "pin:u_bridge.held_wdata[5]$_DFFE_PP_/QN"
Y = "new:clear_data"

# The STATUS write strobe is a synthesized net, so it is named by function
# and found in the base netlist
[[cell]]
name = "overflowed_hold"
kind = "AOI21"
[cell.pins]
A1 = "pin:@status_write"
A2 = "new:clear_data"
B = "new:overflowed_n"
Y = "new:overflowed_hold"

# Set wins over clear, and the register file reset wins over both
[[cell]]
name = "overflowed_idle"
kind = "NOR2"
[cell.pins]
A = "new:overflow_event"
B = "new:overflowed_hold"
Y = "new:overflowed_idle"

[[cell]]
name = "overflowed_reset"
kind = "NOR2"
[cell.pins]
A = "pin:u_reset.regs_rst_n$_DFF_P_/QN"
B = "new:overflowed_idle"
Y = "new:overflowed_next"

# STATUS access, the NOR of two terms whose OR is the inverted access.
# Synthesis may build it from two nets and keep neither their OR nor its
# complement, so the request takes it as two terms. Where one net of the
# base carries it, the second term is tied low.
[[cell]]
name = "status_access"
kind = "NOR2"
[cell.pins]
A = "pin:@status_access_n.0"
B = "pin:@status_access_n.1"
Y = "new:status_access"

[[cell]]
name = "overflowed_true"
kind = "INV"
[cell.pins]
A = "new:overflowed_n"
Y = "new:overflowed"

# Read data bit 5 on a STATUS access. The base read data, which arrives
# last, passes the AO22 alone, with B2 tied high.
[[cell]]
name = "rdata5_merge"
kind = "AO22"
[cell.pins]
A1 = "new:status_access"
A2 = "new:overflowed"
B1 = "pin:u_bridge.held_rdata[5]$_SDFFE_PP0P_/D"
B2 = "tie:1"
Y = "new:rdata5_next"

[[reconnect]]
pin = "u_bridge.held_rdata[5]$_SDFFE_PP0P_/D"
net = "new:rdata5_next"
