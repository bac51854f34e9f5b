# Post-route timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_MODE)

# Load the routed design and its extracted wires at each corner
read_db $::env(ECO_IN_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_IN_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# Print the worst setup and hold slack at each corner
proc report_slack {} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s %s setup_ps %.1f hold_ps %.1f" $::env(ECO_MODE) $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# Return the pins of each signal net, and the master and place of each cell
proc snapshot {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [list $nets $cells]
}

report_slack

# Recover thresholds, which changes masters alone, so that the wires and
# their extraction stay
if {$::env(ECO_STEP) eq "recover"} {
    set swapped [dict create]
    if {[env_var_exists_and_non_empty VT_RECOVER_MARGIN]} {
        source $::env(FLOW_COMMON)/vt_recover.tcl
    }
    puts "eco: $mode changes buffers_added 0 cells_resized [dict size $swapped] cells_removed 0 cells_moved 0 nets_rerouted 0"
    report_slack
    if {[dict size $swapped] > 0} {
        write_db $::env(ECO_OUT_DB)
        if {$::env(ECO_IN_SPEF) ne $::env(ECO_OUT_SPEF)} {
            file copy -force $::env(ECO_IN_SPEF) $::env(ECO_OUT_SPEF)
        }
        puts "eco: $mode wrote $::env(ECO_OUT_DB)"
    }
    exit
}
if {$::env(ECO_STEP) ne "repair"} exit

# Take the fillers out, so that new and larger cells find room
set block [ord::get_db_block]
remove_fillers
lassign [snapshot] nets_before cells_before

# Set the global router up as the floorplan did, and follow the edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Repair slew and load, then setup and hold, each only where it misses its
# margin, so that a layout that meets them all is left exactly as it is
if {[sta::max_slew_check_slack_limit] < $::env(ECO_SLEW_MARGIN) / 100.0
    || [sta::max_capacitance_check_slack_limit] < $::env(ECO_CAP_MARGIN) / 100.0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
        {*}[env_var_or_empty ECO_HOLD_ARGS]
}

# Give the paths from the input ports more hold where the level asks for
# it, one buffer in front of each short end a round
set input_extra [env_var_or_empty ECO_INPUT_HOLD_EXTRA]
if {$input_extra eq ""} {
    set input_extra 0
}
set input_target [expr {$::env(ECO_HOLD_MARGIN) + $input_extra}]
for {set round 0} {$input_target > $::env(ECO_HOLD_MARGIN) && $round < 4} {incr round} {
    set short [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $input_target \
        -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $short] == 0} break
    puts "eco: $mode input hold round $round, [llength $short] ends under $input_target ps"
    foreach path $short {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [$path endpoint]
    }
}

# Put a buffer in front of each end that hold repair left failing
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    puts "eco: $mode hold still missed at [get_full_name [$path endpoint]]"
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [$path endpoint]
}

# Sort the cells into added, removed, resized and moved
lassign [snapshot] nets_after cells_after
set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
    } elseif {$state ne [dict get $cells_before $name]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
set changes [format "buffers_added %d cells_resized %d cells_removed %d cells_moved %d" \
    [llength $added] [llength $resized] [llength $removed] [llength $moved]]
if {[llength [concat $added $resized $removed $moved]] == 0} {
    global_route -end_incremental
    puts "eco: $mode changes $changes nets_rerouted 0"
    exit
}

# Legalize the new and resized cells with every other cell locked
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $mode changes $changes nets_rerouted [dict size $touched]"

# Route them, then fill the rows again and join the supplies
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_${mode}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extract the new wires and time them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_OUT_SPEF)
}
report_slack

write_db $::env(ECO_OUT_DB)
puts "eco: $mode wrote $::env(ECO_OUT_DB)"
