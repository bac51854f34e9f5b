# Stand-alone constraints of one mode

# Time the built tree on the slow corner's parasitics, so that the port
# budgets refer to a register at the mean clock arrival. One corner only, so
# that the written port drivers name a cell and no corner's library.
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the resolved constraints
set out $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $out

# Constraints for timing views lose their port drivers, because the views
# would count the clock port's driver into every arc
if {[info exists ::env(HANDOFF_NO_DRIVERS)]} {
    set handle [open $out]
    set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set handle [open $out w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "handoff: left out [expr {[llength $lines] - [llength $kept]}] port drivers"
}
puts "handoff: wrote $out"
