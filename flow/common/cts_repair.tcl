# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival at the registers. The flow has unset SDC_FILE
# by now, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move the root buffer of each clock port to its pin. The tree builder puts
# it at the centre of the sinks, and the wire from the pin then slows the
# root's input edge past the clock slew limit at SS.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set pin [$bterm getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            puts "cts: moved [$inst getName] to its pin [$bterm getName]"
        }
    }
}
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
