# Worst setup slack through given pins of a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(THROUGH_DB)
set ::clock_tree_built 1
read_sdc $::env(THROUGH_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(THROUGH_SPEF)
}

# Report each pin's worst path, or stop on a pin that is not in the layout
foreach name $::env(THROUGH_PINS) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        utl::error FLW 990 "Pin $name is not in the layout."
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        utl::error FLW 991 "No timed path runs through $name."
    }
    foreach path $paths {
        puts [format "through: %s slack_ps %.1f from %s to %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
