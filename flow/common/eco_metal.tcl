# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
namespace eval eco {}

# Load the routed base and the request
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
source $::env(ECO_REQUEST_TCL)
if {$eco::level ne $::env(DESIGN_NAME)} {
    utl::error FLW 970 "The request is for $eco::level, not $::env(DESIGN_NAME)."
}

# Keep every cell's master, place and orientation to compare at the end
proc eco::cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [eco::cells]

# Return the iterm of INSTANCE/PIN, or stop
proc eco::iterm {reference} {
    set block [ord::get_db_block]
    set split [string last / $reference]
    set name [string range $reference 0 [expr {$split - 1}]]
    set pin [string range $reference [expr {$split + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "Instance $name is not in the base."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 972 "Instance $name has no pin $pin."
    }
    return $iterm
}

# Resolve a base net reference, or return the name of a new net
proc eco::base_net {reference} {
    set block [ord::get_db_block]
    lassign [split $reference :] type value
    switch $type {
        pin {
            set net [[eco::iterm $value] getNet]
        }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                utl::error FLW 973 "Port $value is not in the base."
            }
            set net [$bterm getNet]
        }
        clock {
            set net [[eco::iterm $value/CLK] getNet]
        }
        default {
            return ""
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 974 "Reference $reference is on no net."
    }
    return $net
}

# Resolve every base reference before anything is changed
set resolved [dict create]
foreach cell $eco::cells {
    dict for {pin reference} [dict get $cell pins] {
        set net [eco::base_net $reference]
        if {$net ne ""} {
            dict set resolved $reference $net
        }
    }
}
foreach entry $eco::reconnects {
    lassign $entry pin reference
    eco::iterm $pin
    set net [eco::base_net $reference]
    if {$net ne ""} {
        dict set resolved $reference $net
    }
}

# Base places that each cell joins: the pin that a reference names (for a
# clock, the register's clock pin; for a port, its pins), and the base pins
# that move onto the cell's output nets
proc eco::place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
set anchors [dict create]
foreach cell $eco::cells {
    set points {}
    dict for {pin reference} [dict get $cell pins] {
        lassign [split $reference :] type value
        switch $type {
            pin { lappend points [eco::place_of [eco::iterm $value]] }
            clock { lappend points [eco::place_of [eco::iterm $value/CLK]] }
            port {
                foreach bpin [[$block findBTerm $value] getBPins] {
                    set box [lindex [$bpin getBoxes] 0]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    foreach entry $eco::reconnects {
        lassign $entry pin reference
        if {$reference in [dict values [dict get $cell pins]]} {
            lappend points [eco::place_of [eco::iterm $pin]]
        }
    }
    dict set anchors [dict get $cell name] $points
}

# Cells that share a new net
set neighbours [dict create]
foreach cell $eco::cells {
    set name [dict get $cell name]
    dict set neighbours $name {}
    foreach other $eco::cells {
        set other_name [dict get $other name]
        if {$other_name eq $name} continue
        foreach reference [dict values [dict get $cell pins]] {
            if {[string match new:* $reference] && $reference in [dict values [dict get $other pins]]} {
                dict lappend neighbours $name $other_name
                break
            }
        }
    }
}

# Free spares of each cell's kind, with their places. A spare is free while
# its output is on no net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> suffix]} continue
    foreach cell $eco::cells {
        if {$suffix ni [dict get $cell suffixes] || [[$inst getMaster] getName] ne [dict get $cell master]} continue
        if {[[$inst findITerm [lindex [dict get $cell outputs] 0]] getNet] ne "NULL"} continue
        dict set free [$inst getName] $inst
    }
}

# Map each cell onto the nearest free spare of its kind to the mean place of
# what it joins: its base places and its neighbours' spares. The first pass
# knows only the base places; each later pass moves every cell to the spare
# nearest its new aim, so that cells wired to each other come together. A
# base place counts three times a neighbour, because a tap on a base net
# loads a path that was timed without it, and a long tap slows that path.
# A cell that names a base pin as near aims at that pin alone, so that the
# cells of a short path stay together where the request puts them.
proc eco::mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
# Cells that the request puts together go into one spare group, the free
# group nearest the place that the first of them with a near pin names,
# before any other cell is mapped
set fixed [dict create]
set fixed_spares [dict create]
set distances [dict create]
set members [dict create]
foreach cell $eco::cells {
    if {[dict exists $cell together] && [dict get $cell together] ne ""} {
        dict lappend members [dict get $cell together] $cell
    }
}
dict for {label cells_of} $members {
    set near ""
    foreach cell $cells_of {
        if {$near eq ""} { set near [dict get $cell near] }
    }
    if {$near eq ""} {
        utl::error FLW 979 "No cell put together as $label names a near pin."
    }
    lassign [eco::place_of [eco::iterm $near]] aim_x aim_y
    set best_group ""
    set best_distance -1
    set groups [dict create]
    dict for {spare_name inst} $free {
        regexp {^(spare_\d+)_} $spare_name -> group
        dict lappend groups $group $spare_name
    }
    dict for {group spares} $groups {
        set chosen [dict create]
        set complete 1
        foreach cell $cells_of {
            set found ""
            foreach spare_name [lsort $spares] {
                if {[dict exists $fixed_spares $spare_name] || $spare_name in [dict values $chosen]} continue
                set inst [dict get $free $spare_name]
                regexp {^spare_\d+_(\w+)$} $spare_name -> suffix
                if {$suffix in [dict get $cell suffixes] && [[$inst getMaster] getName] eq [dict get $cell master]} {
                    set found $spare_name
                    break
                }
            }
            if {$found eq ""} {
                set complete 0
                break
            }
            dict set chosen [dict get $cell name] $found
        }
        if {!$complete} continue
        lassign [[dict get $free [lindex [dict values $chosen] 0]] getLocation] x y
        set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_group $chosen
            set best_distance $distance
        }
    }
    if {$best_group eq ""} {
        utl::error FLW 980 "No spare group has free spares for every cell put together as $label."
    }
    dict for {name spare_name} $best_group {
        dict set fixed $name [dict get $free $spare_name]
        dict set fixed_spares $spare_name 1
        dict set distances $name $best_distance
    }
    puts [format "meco: together %s in %s, %.1f um from its aim" $label \
        [lindex [split [lindex [dict values $best_group] 0] _] 1] [$block dbuToMicrons [expr {int($best_distance)}]]]
}

set mapping $fixed
for {set pass 0} {$pass < 6} {incr pass} {
    set aims [dict create]
    foreach cell $eco::cells {
        set name [dict get $cell name]
        if {[dict exists $cell near] && [dict get $cell near] ne ""} {
            dict set aims $name [eco::place_of [eco::iterm [dict get $cell near]]]
            continue
        }
        set base [dict get $anchors $name]
        set points [concat $base $base $base]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $mapping $other]} {
                lappend points [[dict get $mapping $other] getLocation]
            }
        }
        if {[llength $points]} {
            dict set aims $name [eco::mean $points]
        }
    }
    foreach cell $eco::cells {
        set name [dict get $cell name]
        if {[dict exists $aims $name]} continue
        set points {}
        foreach other [dict get $neighbours $name] {
            if {[dict exists $aims $other]} { lappend points [dict get $aims $other] }
        }
        if {[llength $points] == 0} {
            utl::error FLW 975 "Cell $name joins no base net, directly or through other cells."
        }
        dict set aims $name [eco::mean $points]
    }
    set previous $mapping
    set mapping $fixed
    set taken $fixed_spares
    foreach cell $eco::cells {
        set name [dict get $cell name]
        if {[dict exists $fixed $name]} continue
        lassign [dict get $aims $name] aim_x aim_y
        set best ""
        set best_distance -1
        dict for {spare_name inst} $free {
            if {[dict exists $taken $spare_name]} continue
            if {[[$inst getMaster] getName] ne [dict get $cell master]} continue
            regexp {^spare_\d+_(\w+)$} $spare_name -> suffix
            if {$suffix ni [dict get $cell suffixes]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 976 "No free spare [dict get $cell master] is left for cell $name."
        }
        dict set taken [$best getName] 1
        dict set mapping $name $best
        dict set distances $name $best_distance
    }
    set same 1
    dict for {name inst} $mapping {
        if {![dict exists $previous $name] || [dict get $previous $name] ne $inst} { set same 0 }
    }
    puts "meco: mapping pass $pass[expr {$same ? ", unchanged" : ""}]"
    if {$same} break
}
foreach cell $eco::cells {
    set name [dict get $cell name]
    set best [dict get $mapping $name]
    puts [format "meco: cell %s %s on %s at %.2f %.2f um, %.1f um from its aim" $name [dict get $cell kind] \
        [$best getName] [$block dbuToMicrons [lindex [$best getLocation] 0]] \
        [$block dbuToMicrons [lindex [$best getLocation] 1]] [$block dbuToMicrons [expr {int([dict get $distances $name])}]]]
}

# Set the global router up as the flow did, and follow the edits
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Layers of the rerouted signal nets, where the run names them
if {[env_var_exists_and_non_empty ECO_SIGNAL_LAYERS]} {
    set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
    puts "meco: rerouted signal nets on $::env(ECO_SIGNAL_LAYERS)"
}
global_route -start_incremental

# Return the net of a reference, creating a new net on first use
set touched [dict create]
proc eco::net_of {reference spare} {
    upvar resolved resolved touched touched
    set block [ord::get_db_block]
    if {[dict exists $resolved $reference]} {
        return [dict get $resolved $reference]
    }
    lassign [split $reference :] type value
    switch $type {
        new {
            set net [$block findNet eco_$value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_$value]
                $net setSigType SIGNAL
            }
            return $net
        }
        tie {
            regexp {^(spare_\d+)_} [$spare getName] -> group
            set net [$block findNet [expr {$value ? "${group}_high" : "${group}_low"}]]
            if {$net eq "NULL"} {
                utl::error FLW 977 "Spare group $group has no tie net."
            }
            return $net
        }
    }
    utl::error FLW 978 "Reference $reference cannot be resolved."
}

# Move a pin to a net, and mark both nets for routing
proc eco::move {iterm net} {
    upvar touched touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict set touched [$old getName] 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Wire the spares and move the reconnected pins
foreach cell $eco::cells {
    set spare [dict get $mapping [dict get $cell name]]
    $spare setDoNotTouch 0
    dict for {pin reference} [dict get $cell pins] {
        if {$reference in {open keep}} continue
        eco::move [$spare findITerm $pin] [eco::net_of $reference $spare]
    }
}
foreach entry $eco::reconnects {
    lassign $entry pin reference
    set iterm [eco::iterm $pin]
    eco::move $iterm [eco::net_of $reference ""]
}

# Keep the spares and the tie nets out of reach of later repair
foreach cell $eco::cells {
    [dict get $mapping [dict get $cell name]] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Record the distance from each spare pin to the driver of its input net,
# or to the farthest load of its output net
foreach cell $eco::cells {
    set spare [dict get $mapping [dict get $cell name]]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_* [$net getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set farthest 0
        set far_name ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $spare} continue
            if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
            lassign [$other getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance >= $farthest} {
                set farthest $distance
                set far_name [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            set far_name "port [$bterm getName]"
        }
        puts [format "meco: distance %s %s/%s net %s to %s %.1f um" [dict get $cell name] [$spare getName] \
            [[$iterm getMTerm] getName] [$net getName] $far_name [$block dbuToMicrons [expr {int($farthest)}]]]
    }
}

# Reroute the nets whose pins changed
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "meco: nets_rerouted [dict size $touched] [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/meco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/meco_antennas.log
global_connect

# Stop if any cell was added, removed, resized, moved or turned
set cells_after [eco::cells]
set changed 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        puts "meco: cell $name changed"
        incr changed
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        puts "meco: cell $name removed"
        incr changed
    }
}
if {$changed} {
    utl::error FLW 979 "$changed cells changed in a metal-only ECO."
}
puts "meco: cells unchanged [dict size $cells_after]"

write_db $::env(ECO_OUT_DB)
puts "meco: wrote $::env(ECO_OUT_DB)"
