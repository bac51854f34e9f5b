# MLSE tile, functional mode

source /opt/signoff/sdc.tcl
source flow/mlse_tile/port_budgets.tcl
source constraints/core_period.tcl
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan enable is held low in this mode. The flow leaves it free, so that
# shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Clock slew on every pin of the tree
set_max_transition 60 -clock_path [get_clocks clk]

# Port loads
set_load $tile_port_load [all_inputs]
set_load $tile_port_load [all_outputs]

# Feed, table, reset and scan inputs from the top's spine registers. The
# flow repairs hold for both modes in one pass, so outside sign-off it takes
# the earlier input delay of scan shift.
set input_min $tile_input_min
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(SDC_VIEWS)]} {
    set input_min [expr {min($tile_input_min, $tile_shift_input_min)}]
}
set inputs [get_ports {feed_* tbl_* rst_n scan_en scan_in*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $tile_input_max $inputs
set_input_delay {*}$outside -min $input_min $inputs

# Decision and scan outputs to the top's spine registers
set outputs [get_ports {dec_* scan_out*}]
set_output_delay {*}$outside -max $tile_output_max $outputs
set_output_delay {*}$outside -min $tile_output_min $outputs

# Port drivers, left out when the tile's timing views are written
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell $tile_port_driver [all_inputs]
}
