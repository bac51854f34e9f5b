# MLSE top, scan shift mode

source constraints/core_period.tcl

# Clocks from the tester, both at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port has 2.0 ns of the tester's cycle, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ports on the core clock, the register-port chain's scan bit 20 aside.
# scan_en is not held in this mode: it is timed as data from its port to the
# scan enable of every scan flop and the test enable of every clock gate, in
# the tiles too, so that a capture after a shift has its enable in time.
# With scan_en free, the functional paths are timed at the tester cycle too.
set core_inputs [get_ports {in_valid in_start in_data* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on the register-port clock
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[20]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[20]}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan_en reaches the registers of both clocks, so it takes its 2.0 ns and
# its hold of 0 against each. The tester drives scan_en and both clocks from
# one cycle, so where the delay against one clock meets the other clock's
# registers, the crossing is bounded by that cycle in place of the bridge's
# bound of one core period below, and its hold is left out with the bridge's.
set_input_delay {*}$register -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
# scan_en against clk at the register-port domain's registers: one tester cycle
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# scan_en against reg_clk at the core registers: one tester cycle
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Resets are asynchronous and enter two-flop synchronizers. They start at
# their own clock's edge, and the wire to the first stage is bounded by one
# core period. Hold is left out because the synchronizer settles whatever
# the arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Chains never mix the two clocks, which stay unrelated in shift. Bound the
# bridge's crossings as in the functional mode and leave hold out.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
