# Scan chain stitching by location

set block [ord::get_db_block]
set band [$block micronsToDbu $::env(SCAN_BAND_UM)]
set count $::env(SCAN_CHAINS)
set indices [expr {[info exists ::env(SCAN_CHAIN_INDICES)] ? $::env(SCAN_CHAIN_INDICES) : [lsearch -all [lrepeat $count x] x]}]
set clocks [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? $::env(SCAN_CHAIN_CLOCKS) : [lrepeat $count $::env(SCAN_CLOCK_PORT)]}]
set ::avoid_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]
set ::want_last [expr {[info exists ::env(SCAN_LAST)] ? $::env(SCAN_LAST) : ""}]

# Tell whether a flop may not end a chain. SCAN_LAST names the flops that
# may, such as the reset distribution registers, whose outputs are known
# once reset has been held for a few cycles.
proc bad_last {name} {
    if {$::avoid_last ne "" && [string match $::avoid_last $name]} { return 1 }
    if {$::want_last ne "" && ![string match $::want_last $name]} { return 1 }
    return 0
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [[$iterm getInst] findITerm CLK]
            if {$source eq "NULL"} { set source [[$iterm getInst] findITerm A] }
            if {$source ne "NULL"} { set next [$source getNet] }
        }
        set net $next
    }
    return ""
}

# Collect the scan flops of each clock with their places
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $clocks} { utl::error FLW 921 "scan flop [$inst getName] is clocked from '$port', which has no chain" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend domains $port [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
}

foreach port [lsort -unique $clocks] {
    # Order the flops in a snake over horizontal bands, so that neighbours
    # follow each other, and hold back the flops that may end a chain
    set ordered {}
    set enders {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $domains $port]]]] {
        if {[bad_last [lindex $member 2]]} {
            lappend ordered $member
        } else {
            lappend enders $member
        }
    }
    set chains {}
    foreach index $indices clock $clocks {
        if {$clock eq $port} { lappend chains $index }
    }
    if {[llength $enders] < [llength $chains]} {
        utl::error FLW 922 "$port has [llength $enders] flops that may end a chain, for [llength $chains] chains"
    }

    # Cut the order into balanced chains of adjacent regions, and end each
    # on the nearest flop that may end one. The rest of those flops join the
    # chain whose end is nearest, ahead of its last flop.
    set base [expr {[llength $ordered] / [llength $chains]}]
    set extra [expr {[llength $ordered] % [llength $chains]}]
    set first 0
    set cut [dict create]
    foreach chain $chains {
        set length [expr {$base + ([lsearch $chains $chain] < $extra ? 1 : 0)}]
        dict set cut $chain [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length
    }
    foreach chain $chains {
        set tail [lindex [dict get $cut $chain] end 3]
        lassign [$tail getLocation] tail_x tail_y
        set best -1
        set best_distance 0
        foreach member $enders {
            lassign [[lindex $member 3] getLocation] x y
            set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best [lsearch -exact $enders $member]
                set best_distance $distance
            }
        }
        dict lappend cut $chain [lindex $enders $best]
        set enders [lreplace $enders $best $best]
    }
    foreach member $enders {
        lassign [[lindex $member 3] getLocation] x y
        set nearest ""
        set nearest_distance 0
        foreach chain $chains {
            lassign [[lindex [dict get $cut $chain] end 3] getLocation] end_x end_y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $chain
                set nearest_distance $distance
            }
        }
        dict set cut $nearest [linsert [dict get $cut $nearest] end-1 $member]
    }

    foreach chain $chains {
        set members [dict get $cut $chain]
        set length [llength $members]
        puts "scan: chain $chain ends on [lindex $members end 2]"

        # Feed the first flop from the scan input port
        set previous [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
        foreach member $members {
            set inst [lindex $member 3]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Drive the scan output port from the last flop, replacing its tie
        set output [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        set old [$output getNet]
        $output disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
        $output connect $previous
        puts "scan: chain $chain on $port has $length flops"
    }
}
