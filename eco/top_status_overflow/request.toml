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

# The set term of read data bit 5, low on a STATUS access with the flag set
[[cell]]
name = "rdata5_set"
kind = "NAND2"
[cell.pins]
A = "new:status_access"
B = "new:overflowed"
Y = "new:rdata5_set_n"

# Read data bit 5 with the set term ORed in. The base read data arrives
# last, so the layout step ANDs the set term into the base's read logic at
# the point with the most setup slack (the register pin itself, an input
# of its inverting driver, or an input of an AND gate behind that), not
# through a new gate in front of the pin.
[[merge]]
name = "rdata5_merge"
pin = "u_bridge.held_rdata[5]$_SDFFE_PP0P_/D"
set_n = "new:rdata5_set_n"
