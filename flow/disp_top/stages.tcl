# Spine register stages placed as fixed arrays before global placement, so
# that the placer cannot spread them. place.tcl frees them for legalization
# once global placement is done.
source $::env(DESIGN_DIR)/stage_regions.tcl

# Hooks are sourced inside a procedure, so the procedures below share these
# through the global namespace
set ::stage_block [ord::get_db_block]
set ::stage_micron [$::stage_block getDbUnitsPerMicron]
set ::stage_site_width [expr { round(0.054 * $::stage_micron) }]

# Rows inside a box, south to north, each with the cells already on it
proc stage_rows { box } {
  lassign [lmap value $box { expr { round($value * $::stage_micron) } }] x0 y0 x1 y1
  set rows {}
  foreach row [$::stage_block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1
         && [$row_box xMax] > $x0 && [$row_box xMin] < $x1 } {
      lappend rows [list [$row_box yMin] $row [expr { max($x0, [$row_box xMin]) }] \
        [expr { min($x1, [$row_box xMax]) }] [$row getOrient]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

proc stage_occupied { x0 y0 x1 y1 } {
  set taken {}
  foreach inst [$::stage_block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $taken
}

proc stage_free { taken x y width height } {
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if { $bx1 > $x && $bx0 < $x + $width && $by1 > $y && $by0 < $y + $height } {
      return 0
    }
  }
  return 1
}

# Slots for a group: columns west to east (order x) or rows south to north
# (order y), at a pitch that spreads the flops over the whole box with 15%
# to spare for the tap cells in the way
proc stage_place { name flops box order keys } {
  if { [llength $flops] == 0 } {
    error "stages: group $name has no flops"
  }
  set rows [stage_rows $box]
  if { [llength $rows] == 0 } {
    error "stages: group $name has no rows in its box $box"
  }
  set width 0
  foreach inst $flops {
    set width [expr { max($width, [[$inst getMaster] getWidth]) }]
  }
  set height [[[lindex $flops 0] getMaster] getHeight]
  lassign [lmap value $box { expr { round($value * $::stage_micron) } }] x0 y0 x1 y1
  set taken [stage_occupied $x0 $y0 $x1 $y1]

  set columns [expr { max(1, ($x1 - $x0) / $width) }]
  set capacity [expr { $columns * [llength $rows] }]
  if { $capacity < [llength $flops] } {
    error "stages: group $name needs [llength $flops] slots, its box holds $capacity"
  }
  set slots {}
  if { $order eq "x" } {
    set used_columns [expr { int(ceil(1.15 * [llength $flops] / [llength $rows])) }]
    set pitch [expr { ($x1 - $x0 - $width) / double(max(1, $used_columns - 1)) }]
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + int($column * $pitch) }]
      foreach row $rows {
        lappend slots [list $x $row]
      }
    }
  } else {
    set per_row [expr { int(ceil(1.15 * [llength $flops] / [llength $rows])) }]
    set pitch [expr { ($x1 - $x0 - $width) / double(max(1, $per_row - 1)) }]
    foreach row $rows {
      for { set column 0 } { $column < $columns } { incr column } {
        lappend slots [list [expr { $x0 + int($column * $pitch) }] $row]
      }
    }
  }

  # Flops in key order onto free slots on the site grid
  set pairs [lmap inst $flops key $keys { list $inst $key }]
  if { [string is double -strict [lindex $keys 0]] } {
    set sorted [lsort -real -index 1 $pairs]
  } else {
    set sorted [lsort -dictionary -index 1 $pairs]
  }
  set next 0
  foreach pair $sorted {
    set inst [lindex $pair 0]
    set placed 0
    while { $next < [llength $slots] } {
      lassign [lindex $slots $next] x row
      incr next
      lassign $row y dbrow row_x0 row_x1 orient
      set x [expr { $row_x0 + (($x - $row_x0) / $::stage_site_width) * $::stage_site_width }]
      set inst_width [[$inst getMaster] getWidth]
      if { $x < $row_x0 || $x + $inst_width > $row_x1 } {
        continue
      }
      if { ![stage_free $taken $x $y $inst_width $height] } {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken [list $x $y [expr { $x + $inst_width }] [expr { $y + $height }]]
      set placed 1
      break
    }
    if { !$placed } {
      error "stages: group $name ran out of free slots in $box"
    }
  }
  puts [format "stages: %-18s %5d flops in %.1f,%.1f to %.1f,%.1f um" $name [llength $flops] {*}$box]
}

# The collection register first, since the read relays take their order
# from it
foreach group [stage_groups] {
  lassign $group name flops box order keys
  stage_place $name $flops $box $order $keys
}

source $::env(DESIGN_DIR)/supply_check.tcl
