# Placed top against its floorplan targets
# Run as: TOP_ODB=placed.odb openroad -exit check_top_floorplan.tcl

set channel_limit 10.0
set spine_floor 213.0
set pin_edge_reach 1.0
set east_layers { M4 M6 }
set signal_top_level 7

set misses 0
proc miss { message } {
  global misses
  puts "MISS $message"
  incr misses
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um { value } {
  global micron
  return [expr { double($value) / $micron }]
}
set die [$block getDieArea]

# Banks
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_bank([0-7])$} [$inst getName] -> bank] } {
    dict set banks $bank $inst
  }
}
if { [dict size $banks] != 8 } {
  puts "MISS found [dict size $banks] banks, expected u_bank0 to u_bank7"
  exit 1
}

# Bank b in column b/2 and row b mod 2, the north row mirrored
set south_top [$die yMin]
set north_bottom [$die yMax]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set row [expr { $bank % 2 }]
  set partner [[dict get $banks [expr { $bank ^ 1 }]] getBBox]
  set row_mate [[dict get $banks [expr { $bank % 2 }]] getBBox]

  set orientation [expr { $row == 0 ? "R0" : "MX" }]
  if { [$inst getOrient] ne $orientation } {
    miss "[$inst getName] is [$inst getOrient], expected $orientation"
  }
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] != [$partner xMin] } {
    miss "[$inst getName] is not in one column with its row partner"
  }
  if { [$box yMin] != [$row_mate yMin] } {
    miss "[$inst getName] is off its row"
  }
  if { [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
       || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax] } {
    miss "[$inst getName] lies outside the die"
  }
  if { $row == 0 } {
    set south_top [expr { max($south_top, [$box yMax]) }]
  } else {
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  }

  # Every signal pin on the edge that faces the spine
  set facing [expr { $row == 0 ? [$box yMax] : [$box yMin] }]
  set away 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { abs($centre - $facing) > $pin_edge_reach * $micron } {
      incr away
    }
  }
  if { $away > 0 } {
    miss "[$inst getName] has $away signal pins off the edge facing the spine"
  }
}

# Columns west to east, channels between them
for { set column 0 } { $column < 3 } { incr column } {
  set west [[dict get $banks [expr { 2 * $column }]] getBBox]
  set east [[dict get $banks [expr { 2 * $column + 2 }]] getBBox]
  set channel [um [expr { [$east xMin] - [$west xMax] }]]
  if { $channel <= 0 || $channel > $channel_limit } {
    miss [format "channel %d is %.3f um, limit %.1f" $column $channel $channel_limit]
  }
}

# Spine between the rows
set spine [um [expr { $north_bottom - $south_top }]]
if { $spine < $spine_floor } {
  miss [format "spine is %.3f um high, floor %.1f" $spine $spine_floor]
}

# Top cells in the spine only, by their centres, since global placement
# leaves cells overlapping the spine's edges until legalization. On the
# floorplan (TOP_CHECK_STAGE=floorplan, as in CI) only the fixed cells have
# their places; the flow parks the rest, tie cells among them, at the origin.
set floorplan_stage [expr { [info exists ::env(TOP_CHECK_STAGE)] && $::env(TOP_CHECK_STAGE) eq "floorplan" }]
set outside 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  if { $floorplan_stage && [$inst getPlacementStatus] ni { FIRM LOCKED } } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $centre < $south_top || $centre > $north_bottom } {
    incr outside
  }
}
if { $outside > 0 } {
  miss "$outside top cells lie outside the spine"
}

# Ports: read port on the east edge on M4 and M6, every other port on the west,
# all within the spine band
set west_pins 0
set east_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    miss "port $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set level [[$shape getTechLayer] getRoutingLevel]
      set east_side [expr { [$shape xMax] == [$die xMax] }]
      set west_side [expr { [$shape xMin] == [$die xMin] }]
      set read_port [string match "rd_*" $name]
      if { $read_port && !$east_side } {
        miss "read port $name is not on the east edge"
      }
      if { !$read_port && !$west_side } {
        miss "port $name is not on the west edge"
      }
      if { $read_port && $layer ni $east_layers } {
        miss "read port $name is on $layer"
      }
      if { $level > $signal_top_level } {
        miss "port $name is on $layer"
      }
      if { [$shape yMin] < $south_top || [$shape yMax] > $north_bottom } {
        miss "port $name lies outside the spine band"
      }
      if { $east_side } {
        incr east_pins
      } elseif { $west_side } {
        incr west_pins
      }
    }
  }
}

# Signals route on M1 to M7
set max_level [$block getMaxRoutingLayer]
if { $max_level != $signal_top_level } {
  miss "signal routing stops at level $max_level, expected M7"
}
if { [info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "M7" } {
  miss "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}

# M8 and M9 carry the supplies only, and both supplies reach them.
# The placed database has no signal wires yet, so special wiring is what we read.
set supply_levels [dict create]
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in { POWER GROUND } }]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if { $supply } {
        dict set supply_levels [$net getName] $level 1
      } elseif { $level > $signal_top_level } {
        miss "signal net [$net getName] has special wiring on level $level"
      }
    }
  }
}
foreach net { VDD VSS } {
  foreach level { 8 9 } {
    if { ![dict exists $supply_levels $net $level] } {
      miss "$net has no straps on M$level"
    }
  }
}

# Spine register stages inside their regions, by their centres, within the
# reach of legalization
source [file join [file dirname [info script]] .. disp_top stage_regions.tcl]
set stage_reach 3.0
foreach group [stage_groups] {
  lassign $group name flops box
  lassign $box x0 y0 x1 y1
  if { [llength $flops] == 0 } {
    miss "stage $name has no flops"
    continue
  }
  set away 0
  foreach inst $flops {
    set flop_box [$inst getBBox]
    set x [um [expr { ([$flop_box xMin] + [$flop_box xMax]) / 2 }]]
    set y [um [expr { ([$flop_box yMin] + [$flop_box yMax]) / 2 }]]
    if { $x < $x0 - $stage_reach || $x > $x1 + $stage_reach
         || $y < $y0 - $stage_reach || $y > $y1 + $stage_reach } {
      incr away
    }
  }
  if { $away > 0 } {
    miss [format "stage %s has %d of %d flops outside %.1f,%.1f to %.1f,%.1f um" \
      $name $away [llength $flops] $x0 $y0 $x1 $y1]
  }
}

puts [format "die %.3f x %.3f um, spine %.3f um, %d west and %d east pin shapes" \
  [um [$die dx]] [um [$die dy]] $spine $west_pins $east_pins]
if { $misses > 0 } {
  puts "FAIL: $misses floorplan targets missed"
  exit 1
}
puts "PASS: floorplan targets held"
