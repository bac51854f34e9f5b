# ENGINE_ENABLE at 0x047 and STATUS bit 5 OVERFLOW, release 1.4
level = "mlse_top"
rtl = ["rtl/top/mlse_register_file.sv", "rtl/top/mlse_feed_scheduler.sv", "rtl/top/mlse_top.sv"]
tb = ["tb/mlse_top_tb.sv", "tb/mlse_top_tb_runs.svh"]
plusargs = []

# Overflow flag beside the other STATUS flags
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

# STATUS access, the NOR of two terms whose OR is the inverted access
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


[[merge]]
name = "rdata5_merge"
pin = "u_bridge.held_rdata[5]$_SDFFE_PP0P_/D"
set_n = "new:rdata5_set_n"

# Read data bits of ENGINE_ENABLE, each merged with one AO22 where the base
# read logic has most slack, the bits with the least slack first

[[merge]]
name = "enable_merge_6"
pin = "u_bridge.held_rdata[6]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_high", "new:enabled_6"]
set_n = ["new:read_high_n", "new:disabled_6"]

[[merge]]
name = "enable_merge_4"
pin = "u_bridge.held_rdata[4]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_high", "new:enabled_4"]
set_n = ["new:read_high_n", "new:disabled_4"]

[[merge]]
name = "enable_merge_2"
pin = "u_bridge.held_rdata[2]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_low", "new:enabled_2"]
set_n = ["new:read_low_n", "new:disabled_2"]

[[merge]]
name = "enable_merge_1"
pin = "u_bridge.held_rdata[1]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_low", "new:enabled_1"]
set_n = ["new:read_low_n", "new:disabled_1"]

[[merge]]
name = "enable_merge_3"
pin = "u_bridge.held_rdata[3]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_low", "new:enabled_3"]
set_n = ["new:read_low_n", "new:disabled_3"]

[[merge]]
name = "enable_merge_0"
pin = "u_bridge.held_rdata[0]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_low", "new:enabled_0"]
set_n = ["new:read_low_n", "new:disabled_0"]

[[merge]]
name = "enable_merge_7"
pin = "u_bridge.held_rdata[7]$_SDFFE_PP0P_/D"
form = "ao22"
set = ["new:read_high", "new:enabled_7"]
set_n = ["new:read_high_n", "new:disabled_7"]

# Dispatch masks, each engine's in one spare group beside the scheduler,
# with its enable register. Engine t is busy for dispatch while it reads a
# window or is disabled, and its requests and own state keep the base
# value. The NAND2 gives the busy term and the AO22, as an AND2, the ready
# term, so that each adds one cell to the dispatch path. The register's
# other loads are far away, so a buffer drives them.

[[cell]]
name = "busy_0"
near = "u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
together = "engine_0"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
B = "new:enabled_0"
Y = "new:busy_0"

[[cell]]
name = "ready_0"
near = "u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
together = "engine_0"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_0"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_0"

[[cell]]
name = "enabled_0"
near = "u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
together = "engine_0"
kind = "INV"
[cell.pins]
A = "new:disabled_local_0"
Y = "new:enabled_0"

[[cell]]
name = "disabled_0"
near = "u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
together = "engine_0"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_0"
Y = "new:disabled_0"

[[cell]]
name = "enable_0"
near = "u_scheduler.read_active[0]$_SDFFE_PP0P_/QN"
together = "engine_0"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:enable_next_0"
QN = "new:disabled_local_0"

[[split]]
name = "dispatch_0"
register = "u_scheduler.read_active[0]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_0"
value_n = "new:ready_0"

[[cell]]
name = "busy_1"
near = "u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
together = "engine_1"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
B = "new:enabled_1"
Y = "new:busy_1"

[[cell]]
name = "ready_1"
near = "u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
together = "engine_1"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_1"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_1"

[[cell]]
name = "enabled_1"
near = "u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
together = "engine_1"
kind = "INV"
[cell.pins]
A = "new:disabled_local_1"
Y = "new:enabled_1"

[[cell]]
name = "disabled_1"
near = "u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
together = "engine_1"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_1"
Y = "new:disabled_1"

[[cell]]
name = "enable_1"
near = "u_scheduler.read_active[1]$_SDFFE_PP0P_/QN"
together = "engine_1"
kind = "DFFR"
[cell.pins]
CLK = "keep"
D = "new:enable_next_1"
RESETN = "tie:1"
SETN = "tie:1"
QN = "new:disabled_local_1"

[[split]]
name = "dispatch_1"
register = "u_scheduler.read_active[1]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_1"
value_n = "new:ready_1"

[[cell]]
name = "busy_2"
near = "u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
together = "engine_2"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
B = "new:enabled_2"
Y = "new:busy_2"

[[cell]]
name = "ready_2"
near = "u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
together = "engine_2"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_2"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_2"

[[cell]]
name = "enabled_2"
near = "u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
together = "engine_2"
kind = "INV"
[cell.pins]
A = "new:disabled_local_2"
Y = "new:enabled_2"

[[cell]]
name = "disabled_2"
near = "u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
together = "engine_2"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_2"
Y = "new:disabled_2"

[[cell]]
name = "enable_2"
near = "u_scheduler.read_active[2]$_SDFFE_PP0P_/QN"
together = "engine_2"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:enable_next_2"
QN = "new:disabled_local_2"

[[split]]
name = "dispatch_2"
register = "u_scheduler.read_active[2]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_2"
value_n = "new:ready_2"

[[cell]]
name = "busy_3"
near = "u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
together = "engine_3"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
B = "new:enabled_3"
Y = "new:busy_3"

[[cell]]
name = "ready_3"
near = "u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
together = "engine_3"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_3"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_3"

[[cell]]
name = "enabled_3"
near = "u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
together = "engine_3"
kind = "INV"
[cell.pins]
A = "new:disabled_local_3"
Y = "new:enabled_3"

[[cell]]
name = "disabled_3"
near = "u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
together = "engine_3"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_3"
Y = "new:disabled_3"

[[cell]]
name = "enable_3"
near = "u_scheduler.read_active[3]$_SDFFE_PP0P_/QN"
together = "engine_3"
kind = "DFFR"
[cell.pins]
CLK = "keep"
D = "new:enable_next_3"
RESETN = "tie:1"
SETN = "tie:1"
QN = "new:disabled_local_3"

[[split]]
name = "dispatch_3"
register = "u_scheduler.read_active[3]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_3"
value_n = "new:ready_3"

[[cell]]
name = "busy_4"
near = "u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
together = "engine_4"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
B = "new:enabled_4"
Y = "new:busy_4"

[[cell]]
name = "ready_4"
near = "u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
together = "engine_4"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_4"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_4"

[[cell]]
name = "enabled_4"
near = "u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
together = "engine_4"
kind = "INV"
[cell.pins]
A = "new:disabled_local_4"
Y = "new:enabled_4"

[[cell]]
name = "disabled_4"
near = "u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
together = "engine_4"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_4"
Y = "new:disabled_4"

[[cell]]
name = "enable_4"
near = "u_scheduler.read_active[4]$_SDFFE_PP0P_/QN"
together = "engine_4"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:enable_next_4"
QN = "new:disabled_local_4"

[[split]]
name = "dispatch_4"
register = "u_scheduler.read_active[4]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_4"
value_n = "new:ready_4"

[[cell]]
name = "busy_5"
near = "u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
together = "engine_5"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
B = "new:enabled_5"
Y = "new:busy_5"

[[cell]]
name = "ready_5"
near = "u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
together = "engine_5"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_5"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_5"

[[cell]]
name = "enabled_5"
near = "u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
together = "engine_5"
kind = "INV"
[cell.pins]
A = "new:disabled_local_5"
Y = "new:enabled_5"

[[cell]]
name = "disabled_5"
near = "u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
together = "engine_5"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_5"
Y = "new:disabled_5"

[[cell]]
name = "enable_5"
near = "u_scheduler.read_active[5]$_SDFFE_PP0P_/QN"
together = "engine_5"
kind = "DFFR"
[cell.pins]
CLK = "keep"
D = "new:enable_next_5"
RESETN = "tie:1"
SETN = "tie:1"
QN = "new:disabled_local_5"

[[split]]
name = "dispatch_5"
register = "u_scheduler.read_active[5]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_5"
value_n = "new:ready_5"

[[cell]]
name = "busy_6"
near = "u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
together = "engine_6"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
B = "new:enabled_6"
Y = "new:busy_6"

[[cell]]
name = "ready_6"
near = "u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
together = "engine_6"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_6"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_6"

[[cell]]
name = "enabled_6"
near = "u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
together = "engine_6"
kind = "INV"
[cell.pins]
A = "new:disabled_local_6"
Y = "new:enabled_6"

[[cell]]
name = "disabled_6"
near = "u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
together = "engine_6"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_6"
Y = "new:disabled_6"

[[cell]]
name = "enable_6"
near = "u_scheduler.read_active[6]$_SDFFE_PP0P_/QN"
together = "engine_6"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:enable_next_6"
QN = "new:disabled_local_6"

[[split]]
name = "dispatch_6"
register = "u_scheduler.read_active[6]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_6"
value_n = "new:ready_6"

[[cell]]
name = "busy_7"
near = "u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
together = "engine_7"
kind = "NAND2"
[cell.pins]
A = "pin:u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
B = "new:enabled_7"
Y = "new:busy_7"

[[cell]]
name = "ready_7"
near = "u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
together = "engine_7"
kind = "AO22"
[cell.pins]
A1 = "pin:u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
A2 = "new:enabled_7"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:ready_7"

[[cell]]
name = "enabled_7"
near = "u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
together = "engine_7"
kind = "INV"
[cell.pins]
A = "new:disabled_local_7"
Y = "new:enabled_7"

[[cell]]
name = "disabled_7"
near = "u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
together = "engine_7"
kind = "BUF"
[cell.pins]
A = "new:disabled_local_7"
Y = "new:disabled_7"

[[cell]]
name = "enable_7"
near = "u_scheduler.read_active[7]$_SDFFE_PP0P_/QN"
together = "engine_7"
kind = "DFFR"
[cell.pins]
CLK = "keep"
D = "new:enable_next_7"
RESETN = "tie:1"
SETN = "tie:1"
QN = "new:disabled_local_7"

[[split]]
name = "dispatch_7"
register = "u_scheduler.read_active[7]"
keep = ["u_scheduler.request", "u_scheduler.request_refill"]
value = "new:busy_7"
value_n = "new:ready_7"

# Next value of each enable register: the AO22 gives its complement, and
# the NAND2 ORs the register file reset in, with a driver of the reset for
# each half of the register
[[cell]]
name = "reset_low"
kind = "INV"
[cell.pins]
A = "pin:u_reset.regs_rst_n$_DFF_P_/QN"
Y = "new:reset_low_n"

[[cell]]
name = "reset_high"
kind = "INV"
[cell.pins]
A = "pin:u_reset.regs_rst_n$_DFF_P_/QN"
Y = "new:reset_high_n"

[[cell]]
name = "enable_hold_0"
kind = "AO22"
[cell.pins]
A1 = "new:write_low"
A2 = "pin:u_bridge.held_wdata[0]$_DFFE_PP_/QN"
B1 = "new:write_n"
B2 = "new:disabled_0"
Y = "new:enable_next_n_0"

[[cell]]
name = "enable_reset_0"
kind = "NAND2"
[cell.pins]
A = "new:reset_low_n"
B = "new:enable_next_n_0"
Y = "new:enable_next_0"

[[cell]]
name = "enable_hold_1"
kind = "AO22"
[cell.pins]
A1 = "new:write_low"
A2 = "pin:u_bridge.held_wdata[1]$_DFFE_PP_/QN"
B1 = "new:write_n"
B2 = "new:disabled_1"
Y = "new:enable_next_n_1"

[[cell]]
name = "enable_reset_1"
kind = "OAI21"
[cell.pins]
A1 = "new:reset_low_n"
A2 = "tie:0"
B = "new:enable_next_n_1"
Y = "new:enable_next_1"

[[cell]]
name = "enable_hold_2"
kind = "AO22"
[cell.pins]
A1 = "new:write_low"
A2 = "pin:u_bridge.held_wdata[2]$_DFFE_PP_/QN"
B1 = "new:write_n"
B2 = "new:disabled_2"
Y = "new:enable_next_n_2"

[[cell]]
name = "enable_reset_2"
kind = "NAND2"
[cell.pins]
A = "new:reset_low_n"
B = "new:enable_next_n_2"
Y = "new:enable_next_2"

[[cell]]
name = "enable_hold_3"
kind = "AO22"
[cell.pins]
A1 = "new:write_low"
A2 = "pin:u_bridge.held_wdata[3]$_DFFE_PP_/QN"
B1 = "new:write_n"
B2 = "new:disabled_3"
Y = "new:enable_next_n_3"

[[cell]]
name = "enable_reset_3"
kind = "OAI21"
[cell.pins]
A1 = "new:reset_low_n"
A2 = "tie:0"
B = "new:enable_next_n_3"
Y = "new:enable_next_3"

[[cell]]
name = "enable_hold_4"
kind = "AO22"
[cell.pins]
A1 = "new:write_high"
A2 = "pin:u_bridge.held_wdata[4]$_DFFE_PP_/QN"
B1 = "new:hold_high"
B2 = "new:disabled_4"
Y = "new:enable_next_n_4"

[[cell]]
name = "enable_reset_4"
kind = "NAND2"
[cell.pins]
A = "new:reset_high_n"
B = "new:enable_next_n_4"
Y = "new:enable_next_4"

[[cell]]
name = "enable_hold_5"
kind = "AO22"
[cell.pins]
A1 = "new:write_high"
A2 = "pin:u_bridge.held_wdata[5]$_DFFE_PP_/QN"
B1 = "new:hold_high"
B2 = "new:disabled_5"
Y = "new:enable_next_n_5"

[[cell]]
name = "enable_reset_5"
kind = "OAI21"
[cell.pins]
A1 = "new:reset_high_n"
A2 = "tie:0"
B = "new:enable_next_n_5"
Y = "new:enable_next_5"

[[cell]]
name = "enable_hold_6"
kind = "AO22"
[cell.pins]
A1 = "new:write_high"
A2 = "pin:u_bridge.held_wdata[6]$_DFFE_PP_/QN"
B1 = "new:hold_high"
B2 = "new:disabled_6"
Y = "new:enable_next_n_6"

[[cell]]
name = "enable_reset_6"
kind = "NAND2"
[cell.pins]
A = "new:reset_high_n"
B = "new:enable_next_n_6"
Y = "new:enable_next_6"

[[cell]]
name = "enable_hold_7"
kind = "AO22"
[cell.pins]
A1 = "new:write_high"
A2 = "pin:u_bridge.held_wdata[7]$_DFFE_PP_/QN"
B1 = "new:hold_high"
B2 = "new:disabled_7"
Y = "new:enable_next_n_7"

[[cell]]
name = "enable_reset_7"
kind = "OAI21"
[cell.pins]
A1 = "new:reset_high_n"
A2 = "tie:0"
B = "new:enable_next_n_7"
Y = "new:enable_next_7"

# ENGINE_ENABLE address, decoded a cycle ahead of the access: the control
# page with low nibble 7
[[cell]]
name = "low_ones"
kind = "NOR2"
[cell.pins]
A = "pin:u_bridge.held_addr[2]$_DFFE_PP_/QN"
B = "pin:u_bridge.held_addr[1]$_DFFE_PP_/QN"
Y = "new:low_ones"

[[cell]]
name = "address_part_n"
kind = "NAND2"
[cell.pins]
A = "pin:@control_page"
B = "new:low_ones"
Y = "new:address_part_n"

# NOR2 on an AOI21 with A2 tied high
[[cell]]
name = "address_ones"
kind = "AOI21"
[cell.pins]
A1 = "new:address_part_n"
A2 = "tie:1"
B = "pin:u_bridge.held_addr[0]$_DFFE_PP_/QN"
Y = "new:address_ones"

# AND2 of bit 3 clear, as an AO22 with its second pair tied low
[[cell]]
name = "addressed_next"
kind = "AO22"
[cell.pins]
A1 = "new:address_ones"
A2 = "pin:u_bridge.held_addr[3]$_DFFE_PP_/QN"
B1 = "tie:0"
B2 = "tie:0"
Y = "new:addressed_next"

[[cell]]
name = "enable_addressed"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:addressed_next"
QN = "new:addressed_n"

# Write strobe, registered, with a driver for each half of the register
[[cell]]
name = "write_access_n"
kind = "INV"
[cell.pins]
A = "pin:@access_write"
Y = "new:write_access_n"

[[cell]]
name = "write_next"
kind = "NOR2"
[cell.pins]
A = "new:write_access_n"
B = "new:addressed_n"
Y = "new:write_next"

[[cell]]
name = "enable_write"
kind = "DFF"
[cell.pins]
CLK = "keep"
D = "new:write_next"
QN = "new:write_n"

[[cell]]
name = "write_low"
kind = "INV"
[cell.pins]
A = "new:write_n"
Y = "new:write_low"

[[cell]]
name = "write_high"
kind = "INV"
[cell.pins]
A = "new:write_n"
Y = "new:write_high"

[[cell]]
name = "hold_high"
kind = "BUF"
[cell.pins]
A = "new:write_n"
Y = "new:hold_high"

# Read access, with a driver for each half of the register
[[cell]]
name = "read_low"
kind = "AOI21"
[cell.pins]
A1 = "pin:@access_n"
A2 = "tie:1"
B = "new:addressed_n"
Y = "new:read_low"

[[cell]]
name = "read_high"
kind = "NOR2"
[cell.pins]
A = "pin:@access_n"
B = "new:addressed_n"
Y = "new:read_high"

[[cell]]
name = "read_low_n"
kind = "INV"
[cell.pins]
A = "new:read_low"
Y = "new:read_low_n"

[[cell]]
name = "read_high_n"
kind = "INV"
[cell.pins]
A = "new:read_high"
Y = "new:read_high_n"

# Read data bit 5: the STATUS access with the flag, or the ENGINE_ENABLE
# access with engine 5's bit. The flag's term comes last, so it enters the
# AOI21 on its fast inputs.
[[cell]]
name = "rdata5_enable"
kind = "NOR2"
[cell.pins]
A = "new:read_high_n"
B = "new:disabled_5"
Y = "new:rdata5_enable"

[[cell]]
name = "rdata5_set_n"
kind = "AOI21"
[cell.pins]
A1 = "new:status_access"
A2 = "new:overflowed"
B = "new:rdata5_enable"
Y = "new:rdata5_set_n"

