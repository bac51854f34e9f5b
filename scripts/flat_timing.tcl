# Flat timing of the top with its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set view $::env(FLAT_VIEW)
set tag "$view $mode $corner"

# Stop on an input that cannot be read, because a missing netlist or SPEF
# would leave paths untimed rather than failing
proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "flat: $::tag FAIL cannot read $path"
    exit 1
  }
  return $path
}

# Read the cell libraries of the corner, the releases that the flow reads,
# with every threshold that either level uses
set kit [need $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set code [dict get {slow SS fast FF} $corner]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach threshold {LVT RVT SLVT} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${threshold}_${code}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "flat: $tag FAIL no single $group $threshold library of $release at $code in $kit"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# Read the SRAMs, which have a typical view only
foreach ram {fakeram_256x128 fakeram7_128x64} {
  read_liberty [need $kit/$ram.lib]
}

# Link the top with each tile's routed netlist, or with the tile's view
read_verilog [need $::env(FLAT_TOP_NETLIST)]
if {$view eq "flat"} {
  read_verilog [need $::env(FLAT_TILE_NETLIST)]
} else {
  read_liberty [need $::env(FLAT_TILE_VIEWS)/mlse_tile_$corner.lib]
}
link_design mlse_top
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 8} {
  puts "flat: $tag FAIL found [llength $tiles] tiles, not 8"
  exit 1
}

# Read the parasitics, each tile's under its instance path
proc read_parasitics {view} {
  read_spef [need $::env(FLAT_TOP_SPEF)]
  if {$view eq "flat"} {
    for {set index 0} {$index < 8} {incr index} {
      read_spef -path u_tile_$index [need $::env(FLAT_TILE_SPEF)]
    }
  }
}
read_parasitics $view

# Read the mode's constraints on the built tree, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [dict get {func constraints/mlse_top.sdc shift constraints/mlse_top_shift.sdc} $mode]
read_sdc [need $sdc]
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because the port loads of the
# constraints came after them
read_spef [need $::env(FLAT_TOP_SPEF)]

# Report the whole design and the paths across the tile boundary
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set figures [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  into_tiles_setup_ps [worst max -through $inputs] \
  into_tiles_hold_ps [worst min -through $inputs] \
  from_tiles_setup_ps [worst max -through $outputs] \
  from_tiles_hold_ps [worst min -through $outputs]]
puts "flat: $tag $figures"

# Keep the worst paths across the boundary for the record
set out $::env(FLAT_OUT)
report_checks -path_delay min -through $inputs -group_path_count 5 -digits 1 > $out/${view}_${mode}_${corner}_hold_paths.txt
report_checks -path_delay max -through $outputs -group_path_count 5 -digits 1 > $out/${view}_${mode}_${corner}_setup_paths.txt
# and the worst hold paths of the whole design, wherever they lie
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${view}_${mode}_${corner}_worst_hold_paths.txt
set handle [open $out/${view}_${mode}_${corner}.txt w]
puts $handle $figures
close $handle
