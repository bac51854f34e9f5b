# Spare cell groups

# A group holds the cells that a small metal-only fix needs. The kit has no
# 2:1 mux, so the group's AO22 with one of its inverters serves as one.
namespace eval spare {
  variable kinds {
    inv_a INVx1 inv_b INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1
    dff DFFHQNx1 dffr DFFASRHQNx1
  }
  variable suffix _ASAP7_75t_R
}

proc spare::master {cell} {
  set master [[ord::get_db] findMaster ${cell}$spare::suffix]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Spare cell ${cell}$spare::suffix is not in the libraries."
  }
  return $master
}

# Area of one group with its two tie cells, in square microns
proc spare::group_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach {kind cell} [concat $spare::kinds tielo TIELOx1 tiehi TIEHIx1] {
    set master [spare::master $cell]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Row segments as {x0 x1 y orient site_width height}
proc spare::row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
      [$site getWidth] [$site getHeight]]
  }
  return $segments
}

# Boxes of the instances placed so far, as {x0 y0 x1 y1}
proc spare::placed_boxes {} {
  variable boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Occupied intervals of the row at y
proc spare::occupied {y height} {
  variable boxes
  set intervals {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $y + $height} continue
    lappend intervals [list $x0 $x1]
  }
  return $intervals
}

# First free x at or after x0 in the segment for a cell of the given width
proc spare::free_x {segment x0 width intervals} {
  lassign $segment start end y orient site
  set x [expr {$start + int(ceil(double(max($x0, $start) - $start) / $site)) * $site}]
  while {$x + $width <= $end} {
    set blocked 0
    foreach interval $intervals {
      lassign $interval left right
      if {$x < $right && $x + $width > $left} {
        set blocked 1
        set x [expr {$start + int(ceil(double($right - $start) / $site)) * $site}]
        break
      }
    }
    if {!$blocked} {
      return $x
    }
  }
  return -1
}

# Segment of the row at y that holds x, or the nearest one on that row
proc spare::segment_at {segments x y} {
  set best {}
  set best_gap -1
  foreach segment $segments {
    lassign $segment start end row_y
    if {$row_y != $y} continue
    set gap [expr {$x < $start ? $start - $x : ($x > $end ? $x - $end : 0)}]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best $segment
      set best_gap $gap
    }
  }
  return $best
}

# Nearest point of the row area to (x, y), as {x y distance}
proc spare::nearest_row_point {segments x y} {
  set best {}
  foreach segment $segments {
    lassign $segment start end row_y orient site height
    set px [expr {min(max($x, $start), $end)}]
    set py [expr {$row_y + $height / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $px $row_y $distance]
    }
  }
  return $best
}

# Place one group in two rows from the anchor, fixed, with its tie cells.
# Its flops are clocked, so that an ECO needs no change of the clock tree,
# and a flop whose clock pin is tied would be an unclocked register.
proc spare::place_group {block segments index x y clock} {
  set tie_low [odb::dbInst_create $block [spare::master TIELOx1] [format spare_%02d_tielo $index]]
  set tie_high [odb::dbInst_create $block [spare::master TIEHIx1] [format spare_%02d_tiehi $index]]
  set low [odb::dbNet_create $block [format spare_%02d_low $index]]
  set high [odb::dbNet_create $block [format spare_%02d_high $index]]
  $low setSigType SIGNAL
  $high setSigType SIGNAL
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high

  set cells [list $tie_low]
  foreach {kind cell} $spare::kinds {
    set inst [odb::dbInst_create $block [spare::master $cell] [format spare_%02d_%s $index $kind]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      if {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin in {RESETN SETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }
  lappend cells $tie_high

  # Split the cells over two rows of about equal width
  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set first {}
  set second {}
  set width 0
  foreach inst $cells {
    if {$width < $total / 2} {
      lappend first $inst
    } else {
      lappend second $inst
    }
    incr width [[$inst getMaster] getWidth]
  }

  # Take the row under the anchor and the one above it
  set height [lindex $segments 0 5]
  set row_y [lindex [spare::nearest_row_point $segments $x $y] 1]
  set rows [list $row_y [expr {$row_y + $height}]]
  if {[spare::segment_at $segments $x [lindex $rows 1]] eq ""} {
    set rows [list [expr {$row_y - $height}] $row_y]
  }
  foreach row $rows group [list $first $second] {
    set segment [spare::segment_at $segments $x $row]
    if {$segment eq ""} {
      utl::error FLW 961 "No row at [$block dbuToMicrons $row] um for spare group $index."
    }
    set span 0
    foreach inst $group { incr span [[$inst getMaster] getWidth] }
    lassign $segment start end
    set cursor [expr {max($start, min($x - $span / 2, $end - $span))}]
    set intervals [spare::occupied $row $height]
    foreach inst $group {
      set cell_width [[$inst getMaster] getWidth]
      set place [spare::free_x $segment $cursor $cell_width $intervals]
      if {$place < 0} {
        set place [spare::free_x $segment [expr {max($start, $end - 2 * $span)}] $cell_width $intervals]
      }
      if {$place < 0} {
        set place [spare::free_x $segment $start $cell_width $intervals]
      }
      if {$place < 0} {
        utl::error FLW 962 "No free sites for [$inst getName] in its row."
      }
      $inst setOrient [lindex $segment 3]
      $inst setLocation $place $row
      $inst setPlacementStatus PLACED
      lappend intervals [list $place [expr {$place + $cell_width}]]
      lappend spare::boxes [list $place $row [expr {$place + $cell_width}] [expr {$row + $height}]]
      set cursor [expr {$place + $cell_width}]
    }
  }
  # Lock every cell, and keep repair off all but the flops, whose clock
  # pins the tree builder must reconnect
  foreach inst $cells {
    $inst setPlacementStatus LOCKED
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $cells
}

# Place the groups on a regular grid over the core, each snapped to the
# nearest row, and measure the farthest row point from a group
proc spare::place_all {columns rows limit_um clock_port} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $clock_port] getNet]
  set core [$block getCoreArea]
  set segments [spare::row_segments]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]
  set reach [expr {max($pitch_x, $pitch_y) / 2}]

  spare::placed_boxes
  set index 0
  set centres {}
  set placed 0
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + ($i + 0.5) * $pitch_x}]
      set y [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]
      lassign [spare::nearest_row_point $segments $x $y] px py distance
      if {$distance > $reach} continue
      set cells [spare::place_group $block $segments $index [expr {int($px)}] $py $clock]
      incr placed [llength $cells]
      set x0 [set y0 1e12]
      set x1 [set y1 -1e12]
      foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      incr index
    }
  }

  # Sample the row area every micron along every row
  set step [$block micronsToDbu 1.0]
  set farthest 0
  set where {}
  foreach segment $segments {
    lassign $segment start end y orient site height
    set py [expr {$y + $height / 2}]
    set points {}
    for {set px $start} {$px < $end} {incr px $step} {
      lappend points $px
    }
    lappend points $end
    foreach px $points {
      set nearest -1
      foreach centre $centres {
        set distance [expr {hypot($px - [lindex $centre 0], $py - [lindex $centre 1])}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set where [list $px $py]
      }
    }
  }
  set farthest_um [$block dbuToMicrons [expr {int($farthest)}]]
  puts [format "spares: %d groups, %d cells, farthest row point %.1f um from a group (at %.1f %.1f um), limit %s um" \
    $index $placed $farthest_um [$block dbuToMicrons [lindex $where 0]] \
    [$block dbuToMicrons [lindex $where 1]] $limit_um]
  if {$farthest_um > $limit_um} {
    utl::error FLW 963 "A row point lies $farthest_um um from the nearest spare group."
  }
}
