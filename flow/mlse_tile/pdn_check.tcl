# Spare cells and supply check after the grid

source $::env(FLOW_COMMON)/place_spares.tcl

source $::env(FLOW_COMMON)/checks.tcl
require_connected_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
