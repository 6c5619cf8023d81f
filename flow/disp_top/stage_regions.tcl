# Regions of the spine's register stages, found from the placed banks, the
# ports and the instance names. Shared by the floorplan and its check.

set ::stage_flop_prefixes {SDFH DFFHQN DFFHQ DFFLQN ASYNC_DFFH}

proc stage_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc stage_is_flop { inst } {
  set master [[$inst getMaster] getName]
  foreach prefix $::stage_flop_prefixes {
    if { [string first $prefix $master] == 0 } {
      return 1
    }
  }
  return 0
}

# Instance names without the escapes that the Verilog reader leaves
proc stage_plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Flops whose names start with a prefix
proc stage_flops { prefix } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [stage_plain_name $inst]] == 0 && [stage_is_flop $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc stage_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc stage_is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Pins a flop reaches through at most two buffers or inverters: bank pins as
# {x y}, ports as {x y}, flops as instances
proc stage_fanout { inst { depth 0 } } {
  set reached [dict create banks {} ports {} flops {}]
  set net [stage_output_net $inst]
  if { $net eq "NULL" } {
    return $reached
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      dict lappend reached ports [list [stage_um $x] [stage_um $y]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [[$sink getMaster] isBlock] } {
      set box [$iterm getBBox]
      dict lappend reached banks [list [stage_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [stage_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    } elseif { [stage_is_flop $sink] } {
      dict lappend reached flops $sink
    } elseif { $depth < 2 && [stage_is_repeater $sink] } {
      set further [stage_fanout $sink [expr { $depth + 1 }]]
      foreach kind { banks ports flops } {
        dict lappend reached $kind {*}[dict get $further $kind]
      }
    }
  }
  return $reached
}

# Port that feeds a flop's data input through at most two repeaters
proc stage_source_port { inst } {
  set iterm [$inst findITerm D]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return {}
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        return [list [stage_um $x] [stage_um $y]]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [stage_is_repeater [$driver getInst]] } {
        set input [[$driver getInst] findITerm A]
        set next [$input getNet]
      }
    }
    if { $next eq "NULL" } {
      return {}
    }
    set net $next
  }
  return {}
}

proc stage_mean { values } {
  if { [llength $values] == 0 } {
    return {}
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Spine band between the bank rows
proc stage_spine {} {
  set low 0.0
  set high [stage_um [[[ord::get_db_block] getDieArea] yMax]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [regexp {([0-9])$} [$inst getName] -> bank] && $bank % 2 == 0 } {
      set low [expr { max($low, [stage_um [$box yMax]]) }]
    } else {
      set high [expr { min($high, [stage_um [$box yMin]]) }]
    }
  }
  return [list $low $high]
}

proc stage_port_span { pattern } {
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend ys [stage_um $y]
      }
    }
  }
  if { [llength $ys] == 0 } {
    error "stage regions: no placed port matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Rows of a bank's read data and map ports on the east edge
proc stage_bank_port_span { bank } {
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![regexp {^rd_(data|map)\[([0-9]+)\]$} $name -> field index] } {
      continue
    }
    set width [expr { $field eq "data" ? 256 : 25 }]
    if { $index / $width != $bank } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend ys [stage_um $y]
    }
  }
  if { [llength $ys] == 0 } {
    error "stage regions: bank $bank has no placed read ports"
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Mean x of a bank's pins whose names match a pattern
proc stage_bank_pin_x { bank pattern } {
  set inst [[ord::get_db_block] findInst u_bank$bank]
  set xs {}
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [stage_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
  }
  return [stage_mean $xs]
}

proc stage_area { flops } {
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr { $area + [stage_um [$master getWidth]] * [stage_um [$master getHeight]] }]
  }
  return $area
}

# Every stage group: name, flops, box {x0 y0 x1 y1} in um, fill order
# (x: columns west to east, y: rows south to north) and each flop's key
# along that order. Boxes are sized for the flops at a fill of 30 to 35%,
# which leaves room for the clock gates, repeaters and the clock tree.
proc stage_groups {} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [stage_um [$die xMax]]
  lassign [stage_spine] spine_low spine_high
  set centre_y [expr { ($spine_low + $spine_high) / 2 }]
  set groups {}

  # Collection register against the east edge, each flop beside its port,
  # in a band of 20 um (about a quarter of it flops) that leaves room for
  # its selects' copies and the output buffers
  set flops {}
  set keys {}
  foreach inst [stage_flops u_read_control.] {
    set ports [dict get [stage_fanout $inst] ports]
    if { [llength $ports] > 0 } {
      lappend flops $inst
      lappend keys [lindex $ports 0 1]
    }
  }
  set width 20.0
  set collection_x [expr { $die_width - 2.0 - $width / 2 }]
  set collection_west [expr { $die_width - 2.0 - $width }]
  lappend groups [list collection $flops \
    [list [expr { $die_width - 2.0 - $width }] [expr { $spine_low + 1.0 }] \
      [expr { $die_width - 2.0 }] [expr { $spine_high - 1.0 }]] y $keys]

  # Read relays halfway between each bank's read pins and the collection
  # register, in the rows of that bank's ports
  for { set bank 0 } { $bank < 8 } { incr bank } {
    set flops [stage_flops "g_read_relay\[$bank\].u_read_relay."]
    lassign [stage_bank_port_span $bank] low high
    set low [expr { $low - 1.0 }]
    set high [expr { $high + 1.0 }]
    set pins_x [stage_bank_pin_x $bank rs_data*]
    set x [expr { ($pins_x + $collection_x) / 2 }]
    set width [expr { max(4.0, [stage_area $flops] / ($high - $low) / 0.3) }]
    set x [expr { min($x, $collection_west - 1.0 - $width / 2) }]
    set keys {}
    foreach inst $flops {
      set key [expr { ($low + $high) / 2 }]
      foreach flop [dict get [stage_fanout $inst] flops] {
        foreach port [dict get [stage_fanout $flop] ports] {
          set key [lindex $port 1]
        }
      }
      lappend keys $key
    }
    lappend groups [list read_relay$bank $flops \
      [list [expr { $x - $width / 2 }] $low [expr { $x + $width / 2 }] $high] y $keys]
  }

  # Write relays at the middle of each spine half, in the order of the
  # bank pins that they drive
  foreach { half banks } { west { 0 1 2 3 } east { 4 5 6 7 } } {
    set flops [stage_flops "u_write_relay_$half."]
    set pin_xs [lmap bank $banks { stage_bank_pin_x $bank wr_bus* }]
    set x [stage_mean $pin_xs]
    set height 10.8
    set width [expr { [stage_area $flops] / $height / 0.3 }]
    set keys {}
    foreach inst $flops {
      set xs [lmap pin [dict get [stage_fanout $inst] banks] { lindex $pin 0 }]
      set key [stage_mean $xs]
      lappend keys [expr { $key eq "" ? $x : $key }]
    }
    lappend groups [list write_relay_$half $flops \
      [list [expr { $x - $width / 2 }] [expr { $centre_y - $height / 2 }] \
        [expr { $x + $width / 2 }] [expr { $centre_y + $height / 2 }]] x $keys]
  }

  # Crossbar register at the spine's centre, lane buffers just west of it
  set flops [stage_flops u_crossbar.]
  set height 32.4
  set width [expr { [stage_area $flops] / $height / 0.3 }]
  set crossbar_west [expr { $die_width / 2 - $width / 2 }]
  lappend groups [list crossbar $flops \
    [list $crossbar_west [expr { $centre_y - $height / 2 }] \
      [expr { $die_width / 2 + $width / 2 }] [expr { $centre_y + $height / 2 }]] \
    x [lmap inst $flops { stage_plain_name $inst }]]
  # The head registers stay free: they close the rank unit's loop, and the
  # placer puts them beside its logic (in run T22 they stood in the array and
  # the loop missed by 322 ps at placement)
  # Request register copy for columns 0 and 1 just north of the crossbar, so
  # that its broadcast to column 0 keeps to about 290 um (design review R19)
  set flops [stage_flops u_read_control.west_request_]
  set request_height 5.4
  set width [expr { max(4.0, [stage_area $flops] / $request_height / 0.3) }]
  set request_low [expr { $centre_y + $height / 2 + 2.0 }]
  lappend groups [list request_west $flops \
    [list [expr { $die_width / 2 - $width / 2 }] $request_low \
      [expr { $die_width / 2 + $width / 2 }] [expr { $request_low + $request_height }]] \
    x [lmap inst $flops { stage_plain_name $inst }]]

  foreach lane { 0 1 } {
    set flops {}
    foreach inst [stage_flops "g_lane\[$lane\].u_lane."] {
      if { [string first .u_lane.head_ [stage_plain_name $inst]] < 0 } {
        lappend flops $inst
      }
    }
    set height 40.5
    set width [expr { [stage_area $flops] / $height / 0.3 }]
    if { $lane == 0 } {
      set box [list [expr { $crossbar_west - 2.0 - $width }] [expr { $centre_y - 1.0 - $height }] \
        [expr { $crossbar_west - 2.0 }] [expr { $centre_y - 1.0 }]]
    } else {
      set box [list [expr { $crossbar_west - 2.0 - $width }] [expr { $centre_y + 1.0 }] \
        [expr { $crossbar_west - 2.0 }] [expr { $centre_y + 1.0 + $height }]]
    }
    lappend groups [list lane_buffer$lane $flops $box x [lmap inst $flops { stage_plain_name $inst }]]
  }

  # Lane port registers 80 um east of the west edge, level with their lane's
  # pins. Their input paths have the lane ports' budget to spare, and the
  # segment on to the lane buffers, which ends in the select decode and the
  # head register, keeps to about 290 um (design review R17).
  set lane_port_x 80.0
  foreach lane { 0 1 } {
    set flops [stage_flops "g_lane\[$lane\].u_lane_port."]
    lassign [stage_port_span "lane${lane}_*"] low high
    set width [expr { max(4.0, [stage_area $flops] / ($high - $low) / 0.3) }]
    set keys {}
    foreach inst $flops {
      set source [stage_source_port $inst]
      lappend keys [expr { [llength $source] == 2 ? [lindex $source 1] : ($low + $high) / 2 }]
    }
    lappend groups [list lane_port$lane $flops \
      [list $lane_port_x $low [expr { $lane_port_x + $width }] $high] y $keys]
    set lane_port_east($lane) [expr { $lane_port_x + $width }]
    set lane_span($lane) [list $low $high]
  }

  # The other registers that take the lane ports in their cycle, just east of
  # the lane port registers: the lane phases (accept, phase, protocol
  # events), each histogram's beat register and each route store's beat
  # register. Left free, the placer put them near the centre, and the paths
  # from lane0_expert1 to the protocol events and from lane0_expert0 to the
  # histogram's beat register missed by 139 and 134 ps at the global route
  # (trial T24).
  set flops [stage_flops u_lane_phase.]
  foreach lane { 0 1 } {
    foreach prefix { u_histogram.pending u_histogram.beat_ u_route_store.beat_ } {
      lappend flops {*}[stage_flops "g_lane\[$lane\].$prefix"]
    }
  }
  set low [tcl::mathfunc::min [lindex $lane_span(0) 0] [lindex $lane_span(1) 0]]
  set high [tcl::mathfunc::max [lindex $lane_span(0) 1] [lindex $lane_span(1) 1]]
  set west [expr { max($lane_port_east(0), $lane_port_east(1)) + 2.0 }]
  set width [expr { max(4.0, [stage_area $flops] / ($high - $low) / 0.3) }]
  # Each flop beside the port that feeds it, else beside its lane's valid
  # port; synthesis numbers a lane phase's packed fields by bit, lane 0 first
  foreach lane { 0 1 } {
    lassign [stage_port_span "lane${lane}_valid"] valid_y
    set valid($lane) $valid_y
  }
  set field_bits [dict create count 6 phase 2]
  set keys {}
  foreach inst $flops {
    set name [stage_plain_name $inst]
    set source [stage_source_port $inst]
    if { [llength $source] == 2 } {
      lappend keys [lindex $source 1]
    } elseif { [regexp {^g_lane\[([01])\]} $name -> lane] } {
      lappend keys $valid($lane)
    } elseif { [regexp {^u_lane_phase\.([a-z_]+)\[([0-9]+)\]} $name -> field bit] } {
      set bits [expr { [dict exists $field_bits $field] ? [dict get $field_bits $field] : 1 }]
      lappend keys $valid([expr { min(1, $bit / $bits) }])
    } else {
      lappend keys [expr { ($valid(0) + $valid(1)) / 2.0 }]
    }
  }
  lappend groups [list lane_input $flops [list $west $low [expr { $west + $width }] $high] y $keys]

  return $groups
}
