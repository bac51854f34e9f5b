# Core size from the scan netlist

source $::env(FLOW_COMMON)/checks.tcl
require_clean_setup

# Add the growth of every flop that becomes a scan flop to the cell area
set db [ord::get_db]
set block [ord::get_db_block]
set area 0.0
set growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight]}]
    set area [expr {$area + $size}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        set growth [expr {$growth + [$twin getWidth] * [$twin getHeight] - $size}]
    }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the spare groups, which are placed after the grid
source $::env(FLOW_COMMON)/spares.tcl
set spare_um [expr {[spare::group_area] * $::env(SPARE_COLUMNS) * $::env(SPARE_ROWS)}]
set area_um [expr {$area / $dbu / $dbu + $spare_um}]
set scan_um [expr {($area + $growth) / $dbu / $dbu + $spare_um}]
puts [format "floorplan: spare groups %.1f um2" $spare_um]

# Size the core for the target utilization of the scan netlist, or, where
# TILE_DIE_UM fixes the die's edge, take that die with the core inset by
# CORE_MARGIN on every side
set target $::env(CORE_UTILIZATION)
if {[info exists ::env(TILE_DIE_UM)] && $::env(TILE_DIE_UM) ne ""} {
    set die $::env(TILE_DIE_UM)
    set margin $::env(CORE_MARGIN)
    set ::env(DIE_AREA) "0 0 $die $die"
    set ::env(CORE_AREA) "$margin $margin [expr {$die - $margin}] [expr {$die - $margin}]"
    unset ::env(CORE_UTILIZATION)
    set core_um [expr {($die - 2 * $margin) * ($die - 2 * $margin)}]
    puts [format "floorplan: cells %.1f um2, with scan flops %.1f um2, die fixed at %s um, about %.1f%% of its core with scan flops" \
        $area_um $scan_um $die [expr {$scan_um * 100.0 / $core_um}]]
    puts "floorplan: die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
} else {
    set ::env(CORE_UTILIZATION) [format %.3f [expr {$target * $area_um / $scan_um}]]
    puts [format "floorplan: cells %.1f um2, with scan flops %.1f um2, core %.1f um2 for %s%%" \
        $area_um $scan_um [expr {$scan_um * 100.0 / $target}] $target]
    puts "floorplan: utilization of the synthesized netlist set to $::env(CORE_UTILIZATION)%"
}
