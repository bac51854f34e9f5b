# Threshold recovery on the routed layout

# Cells of the three thresholds share one footprint and one set of pins, so
# a swap needs no new placement or routing. Each SLVT or LVT gate off the
# clock network whose pins all keep more setup slack than the margin plus a
# guard takes the RVT twin; any swap on a path that then falls under the
# margin is taken back. Slower gates only add hold slack on data paths.
# Registers keep their cells, since their clock pins load the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(VT_RECOVER_MARGIN)

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
proc leakage_uw {} {
    set total 0.0
    foreach inst [get_cells *] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
    }
    return [expr {$total * 1e6}]
}

set setup_before [worst_setup]
set hold_before [worst_hold]
set slew_before [sta::max_slew_violation_count]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set floor $margin
puts [format "vt: setup %.1f ps, hold %.1f ps, %d slew violations before; setup kept at %.1f ps" \
    $setup_before $hold_before $slew_before $floor]

# Give the least setup slack of a cell's data pins, or nothing for a cell
# with a register clock pin or none timed. A cell that no path of this mode
# times, such as one on a scan path, keeps its threshold: the level above
# may time it through the block's views.
proc cell_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin is_register_clock]} {
            return ""
        }
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Leave the cells on paths from and to the ports alone. Their slack is the
# level's budget, and the level above times them through the views.
set at_ports [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -only_cells] [get_fanout -from [all_inputs -no_clocks] -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
}

# Collect the candidates
set candidates {}
foreach inst [$block getInsts] {
    if {[dict exists $at_ports [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} continue
    set twin [$db findMaster ${stem}R]
    if {$twin eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock || [cell_slack [$inst getName]] eq ""} continue
    lappend candidates [list [$inst getName] $name [$twin getName]]
}
puts "vt: [llength $candidates] SLVT and LVT gates off the clock network and the port paths, [dict size $at_ports] cells on port paths"

# Take back every swap on the paths under the floor, and on the loads of
# their nets, whose pin capacitance slows the path, until none is left.
# A cell taken back is not swapped again.
proc restore_failing {floor swapped_name refused_name} {
    upvar $swapped_name swapped
    upvar $refused_name refused
    set block [ord::get_db_block]
    set restored 0
    for {set round 0} {$round < 100} {incr round} {
        set on_path {}
        set loads {}
        foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 \
                          -endpoint_path_count 1] {
            foreach point [$path points] {
                set pin [$point pin]
                if {[$pin is_top_level_port]} continue
                lappend on_path [get_full_name [get_property $pin instance]]
                if {[get_property $pin direction] ne "output"} continue
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                    if {[$load is_top_level_port]} continue
                    lappend loads [get_full_name [get_property $load instance]]
                }
            }
        }

        # Take back the swaps on the paths first, and those on their loads
        # only when the paths hold none
        set found 0
        foreach names [list $on_path $loads] {
            foreach name [lsort -unique $names] {
                if {![dict exists $swapped $name]} continue
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                dict unset swapped $name
                dict set refused $name 1
                incr found
            }
            if {$found > 0} break
        }
        if {$found == 0} break
        incr restored $found
    }
    return $restored
}

# Swap in rounds of falling guard, each on the slack that the swaps before
# it left
set swapped [dict create]
set refused [dict create]
set leakage_before [leakage_uw]
foreach guard $::env(VT_RECOVER_GUARDS) {
    set chosen {}
    foreach entry $candidates {
        lassign $entry name master twin
        if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
        set slack [cell_slack $name]
        if {$slack ne "" && $slack >= $floor + $guard} {
            lappend chosen $entry
        }
    }
    set count 0
    foreach entry $chosen {
        lassign $entry name master twin
        [$block findInst $name] swapMaster [$db findMaster $twin]
        dict set swapped $name $master
        incr count
    }
    set restored [restore_failing $floor swapped refused]
    puts [format "vt: guard %s ps, %d swapped, %d taken back, setup %.1f ps" $guard $count $restored [worst_setup]]
}

# Take back all swaps if slew or hold got worse, so that the step never harms
set setup_after [worst_setup]
set hold_after [worst_hold]
set slew_after [sta::max_slew_violation_count]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {$setup_after < min($setup_before, $floor) - 0.05 || $tns_after < $tns_before - 0.05
    || $slew_after > $slew_before || $hold_after < $hold_before - 0.5} {
    puts "vt: setup, slew or hold worse than before, every swap is taken back"
    dict for {name master} $swapped {
        [$block findInst $name] swapMaster [$db findMaster $master]
    }
    set swapped [dict create]
}
puts [format "vt: %d cells to RVT, leakage at this corner %.2f -> %.2f uW, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    [dict size $swapped] $leakage_before [leakage_uw] $setup_before [worst_setup] $hold_before [worst_hold]]
