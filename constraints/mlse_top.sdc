# MLSE top, functional mode

source constraints/core_period.tcl

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Sample input, west edge
set_input_delay {*}$core -max 355 [get_ports {in_valid in_start in_data*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_start in_data*}]

# Decision output, east edge
set_output_delay {*}$core -max 400 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports. Sign-off holds scan_en low in this mode, so the chains carry
# nothing and their ports have no budget. Their wires are only bounded by
# one core period, without hold, as for the resets. The flow leaves scan_en
# free and times the scan ports with a short outside budget on their chain's
# clock, so that the shift paths get hold repair and the chain wires that
# run the die's height to the south edge get buffered.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
} else {
  # The tiles' scan_en pins lie up to 340 um from the port and need about
  # 340 ps inside the tile, which only the 5 ns shift cycle gives. The flow
  # times scan_en from the ideal clock edge, without the tree's latency, so
  # that the repair leaves that wire alone.
  set_input_delay -clock clk -max 0 [get_ports scan_en]
  set_input_delay -clock clk -min 0 [get_ports scan_en]
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
  set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
  set_input_delay {*}$core -max 200 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 200 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$register -max 2000 [get_ports {scan_in[20]}]
  set_input_delay {*}$register -min 0 [get_ports {scan_in[20]}]
  set_output_delay {*}$register -max 2000 [get_ports {scan_out[20]}]
  set_output_delay {*}$register -min 0 [get_ports {scan_out[20]}]
}

# Resets are asynchronous and enter two-flop synchronizers. They start at
# their own clock's edge, and the wire to the first stage is bounded by one
# core period. Hold is left out because the synchronizer settles whatever
# the arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register bridge crosses between the two clocks through two-flop
# synchronizers, with address and data held while the request is up. Bound
# every crossing by one core period, so the held bits settle before the
# synchronized request is seen, and leave hold out between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
