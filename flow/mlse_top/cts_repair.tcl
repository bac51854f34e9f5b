# Top repair after the clock tree

set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters, and give the net it
# starts from. A clock gate ends the walk, so a gated leaf is never taken.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect the register leaf nets of the tree with the place of their driver
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}

# Hang each SRAM's clock gate beside its clock pin, on the parent net of the
# nearest ungated register leaf of its clock, and size it to drive the pin.
# The pin takes 25 fF, which on a shared leaf buffer broke the clock slew
# limit, so the gate stands where a leaf buffer of its own would.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach entry $::sram_clock_pins {
  lassign $entry name gate_name root
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[tree_root $net] ne $root} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 962 "No register leaf of $root was found for SRAM $name."
  }
  set parent [[[$best getFirstDriverInst] findITerm A] getNet]
  $gate swapMaster $gate_master
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  puts [format "cts: SRAM %s clock gate %s on %s, beside leaf %s" $name $gate_name [$parent getName] \
    [$best getName]]
}

# Repair with the constraints read again on the built tree
source $::env(FLOW_COMMON)/cts_repair.tcl

# Report the clock arrival at the macro clock pins against the registers
source [file join [file dirname [info script]] clock_report.tcl]
