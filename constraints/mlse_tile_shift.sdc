# MLSE tile, scan shift mode

source /opt/signoff/sdc.tcl
source flow/mlse_tile/port_budgets.tcl
set_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Clock slew on every pin of the tree
set_max_transition 60 -clock_path [get_clocks clk]

# Port loads
set_load $tile_port_load [all_inputs]
set_load $tile_port_load [all_outputs]

# Every port against the tester cycle. scan_en is not held here: it is timed
# as data from its port to the scan enable of every scan flop and the test
# enable of every clock gate, so that a capture after a shift has its enable
# in time. With scan_en free, the functional paths are timed at the tester
# cycle too.
set inputs [get_ports {feed_* tbl_* rst_n scan_en scan_in*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $tile_shift_input_max $inputs
set_input_delay {*}$outside -min $tile_shift_input_min $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $tile_shift_output_max $outputs
set_output_delay {*}$outside -min $tile_shift_output_min $outputs

# Port drivers, left out when the tile's timing views are written
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell $tile_port_driver [all_inputs]
}
