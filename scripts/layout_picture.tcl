# Layout picture

# Read the kit's technology and cell views
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Read the macros that the level holds
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set width $::env(PICTURE_WIDTH)
set png $::env(PICTURE_PNG)

# Draw a level without macros as routed, without the supply nets, with the
# routing dimmed so that the spare cells show in magenta
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $macros] == 0} {
  gui::show {
    gui::set_display_controls Nets/Power visible false
    gui::set_display_controls Nets/Ground visible false
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getRoutingLevel] > 1 || ([$layer getType] eq "CUT" && [$layer getName] ne "V0")} {
        gui::set_display_controls Layers/[$layer getName] color #505050
      }
    }
    foreach inst $spares {
      gui::highlight_inst [$inst getName] 3
    }
    save_image -width $width $png
    gui::hide
  } false
  exit
}

# A level with macros is drawn as its floorplan. The routing of the top fills
# the spine and hides the SRAMs, so the routing is dimmed and the macros and
# the tiles' port nets and the spare cells are drawn over it. Highlights and labels need the
# layout viewer, which runs here without a display.
gui::show {
  # Hide the supply nets and dim every routing and cut layer
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
      gui::set_display_controls Layers/[$layer getName] color #4a4a4a
    }
  }

  # Highlight the input SRAMs, the reorder SRAMs and the nets at the tile ports
  foreach inst $macros {
    set name [$inst getName]
    switch -- [[$inst getMaster] getName] {
      fakeram_256x128 { gui::highlight_inst $name 1 }
      fakeram7_128x64 { gui::highlight_inst $name 2 }
      default {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 0
          }
        }
      }
    }
  }

  # Highlight the spare cells
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 3
  }

  # Label each SRAM with its bank
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set column_west [$die xMin]
  set column_east [$die xMax]
  foreach inst $macros {
    if {![regexp {g_(input|reorder)_ram\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
      continue
    }
    set box [$inst getBBox]
    set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color white -size 9 [expr {$kind eq "input" ? "in $index" : "out $index"}]
    if {[$box xMax] < $middle} {
      set column_west [expr {max($column_west, [$box xMax])}]
    } else {
      set column_east [expr {min($column_east, [$box xMin])}]
    }
    if {$kind eq "input" && $index == 1} {
      set logic_y $y
    }
  }

  # Label the logic column between the SRAM columns, beside the upper input SRAMs
  set x [$block dbuToMicrons [expr {($column_west + $column_east) / 2}]]
  add_label -position [list $x $logic_y] -color white -size 9 "logic"

  # Label the region of the register port and the field model
  foreach region [$block getRegions] {
    if {[$region getName] ne "spine_south"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x [expr {$y + 4}]] -color white -size 9 "register port"
      add_label -position [list $x [expr {$y - 4}]] -color white -size 9 "field model"
    }
  }

  save_image -width $width $png
  gui::hide
} false
exit
