# Floorplan record's figures from a routed disp_top database

foreach name { FIG_ODB FIG_RUN } {
  if { ![info exists ::env($name)] } {
    error "floorplan_figures: $name is not set"
  }
}
if { ![file readable $::env(FIG_ODB)] } {
  error "floorplan_figures: no database $::env(FIG_ODB)"
}
read_db $::env(FIG_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "floorplan_figures: $::env(FIG_ODB) holds no block"
}

set ::stream stdout
if { [info exists ::env(FIG_OUT)] } {
  set ::stream [open $::env(FIG_OUT) w]
  fconfigure $::stream -buffering line
}

proc say { args } {
  puts $::stream [join $args]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Cell kinds by master: block, gate (ICG), register, repeater, logic
set ::kinds [dict create]
proc kind { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $::kinds $name] } {
    return [dict get $::kinds $name]
  }
  set inputs 0
  set outputs 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    if { $type eq "CLOCK" } {
      set clocked 1
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if { [$master isBlock] } {
    set kind block
  } elseif { $clocked && [string match ICG* $name] } {
    set kind gate
  } elseif { $clocked } {
    set kind register
  } elseif { $inputs == 1 && $outputs == 1 } {
    set kind repeater
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc sequential { inst } {
  return [expr { [kind $inst] in { register gate } }]
}

proc inst_term { inst direction } {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] eq $direction } {
      return $iterm
    }
  }
  error "floorplan_figures: [$inst getName] has no $direction pin"
}

# Hierarchy level that a trace ended in, or what stopped it
proc end_label { inst } {
  if { $inst eq "" } {
    return "port or no driver"
  }
  if { ![sequential $inst] } {
    return "logic [[$inst getMaster] getName]"
  }
  set name [plain_name $inst]
  if { [regexp {^(g_read_relay\[[0-9]+\])\.} $name -> level] } {
    return $level
  }
  if { [regexp {^([^.]+)\.} $name -> level] } {
    return $level
  }
  return "top level"
}

# Backward through repeaters to the first cell that is not one
proc trace_back { net } {
  set nets [list $net]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        break
      }
    }
    if { $driver eq "" || [kind $driver] ne "repeater" } {
      return [list $nets $driver]
    }
    set net [[inst_term $driver INPUT] getNet]
    if { $net eq "NULL" } {
      return [list $nets ""]
    }
    lappend nets $net
  }
}

# Forward through repeaters, and through logic when asked, to every first
# register, macro or port. Scan inputs are left out, since the chain takes
# the same output nets to the next register in its order.
proc trace_forward { net { through_logic 0 } } {
  set nets {}
  set ends {}
  set seen [dict create]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      if { $kind eq "register" && [[$iterm getMTerm] getName] in { SI SE } } {
        continue
      }
      if { $kind eq "repeater" || ($kind eq "logic" && $through_logic) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend ends $inst
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend ends ""
    }
  }
  return [list $nets $ends]
}

proc tally { labels } {
  set counts [dict create]
  foreach label $labels {
    dict incr counts $label
  }
  set text {}
  foreach label [lsort -dictionary [dict keys $counts]] {
    lappend text "$label [dict get $counts $label]"
  }
  return [join $text ", "]
}

say "Floorplan figures of $::env(FIG_RUN) ($::env(FIG_ODB))"
say ""

# Outlines
set die [$block getDieArea]
set core [$block getCoreArea]
say "Outlines"
say [format "  die   %.3f x %.3f um (%.1f um2)" [um [$die dx]] [um [$die dy]] \
  [expr { [um [$die dx]] * [um [$die dy]] }]]
say [format "  core  %.3f x %.3f um (%.1f um2)" [um [$core dx]] [um [$core dy]] \
  [expr { [um [$core dx]] * [um [$core dy]] }]]

set banks {}
set bank_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend banks $inst
    set bank_area [expr { $bank_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { [llength $banks] == 0 } {
  error "floorplan_figures: no bank instances in $::env(FIG_ODB)"
}
if { [llength $banks] != 8 } {
  error "floorplan_figures: [llength $banks] bank instances, expected 8"
}
set banks [lmap name [lsort -dictionary [lmap inst $banks { $inst getName }]] { $block findInst $name }]

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
say [format "  standard cells %.1f um2, banks %.1f um2 (fillers and decaps left out, taps and ties in)" \
  $cell_area $bank_area]
say [format "  utilization %.1f%% (standard cells over the core less the banks)" \
  [expr { 100.0 * $cell_area / ($core_area - $bank_area) }]]
say [format "  utilization %.1f%% (standard cells and banks over the core, as report_design_area counts it)" \
  [expr { 100.0 * ($cell_area + $bank_area) / $core_area }]]

say "  bank      west x     y          orientation"
set columns {}
set rows [dict create]
foreach inst $banks {
  set box [$inst getBBox]
  say [format "  %-8s  %9.3f  %9.3f  %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  lappend columns [$box xMin]
  dict lappend rows [$box yMin] $inst
}
set columns [lsort -integer -unique $columns]
if { [dict size $rows] != 2 } {
  error "floorplan_figures: banks stand in [dict size $rows] rows, expected 2"
}
set bank_width [[[lindex $banks 0] getBBox] getDX]
say "  columns, west edges  [join [lmap x $columns { format %.3f [um $x] }] {, }] um"
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lappend channels [format %.3f [um [expr { $east - $west - $bank_width }]]]
}
say "  channels  [join $channels {, }] um"

lassign [lsort -integer [dict keys $rows]] south_y north_y
set south_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows $south_y] { [$inst getBBox] yMax }]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $rows $north_y] { [$inst getBBox] yMin }]]
say [format "  rows  south at y = %.3f um (%s), north at y = %.3f um (%s)" \
  [um $south_y] [join [lsort -unique [lmap inst [dict get $rows $south_y] { $inst getOrient }]] /] \
  [um $north_y] [join [lsort -unique [lmap inst [dict get $rows $north_y] { $inst getOrient }]] /]]
say [format "  spine  y = %.3f to %.3f um, %.3f um high" \
  [um $south_top] [um $north_bottom] [um [expr { $north_bottom - $south_top }]]]
say [format "  spine ends  %.3f um west, %.3f um east" \
  [um [expr { [lindex $columns 0] - [$core xMin] }]] \
  [um [expr { [$core xMax] - [lindex $columns end] - $bank_width }]]]
say ""

# Signal pins by die edge and layer
set pin_counts [dict create]
set pin_layers {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" || [llength [$bpin getBoxes]] == 0 } {
    error "floorplan_figures: pin [$bterm getName] is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  if { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
  } elseif { [$box yMin] <= [$die yMin] } {
    set edge south
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  } else {
    error "floorplan_figures: pin [$bterm getName] is off the die edge"
  }
  set layer [[$box getTechLayer] getName]
  lappend pin_layers $layer
  dict incr pin_counts "$edge $layer"
  dict incr pin_counts $edge
}
set pin_layers [lsort -dictionary -unique $pin_layers]
say "Pins"
say [format "  %-6s %s  total" edge [join [lmap layer $pin_layers { format %6s $layer }] " "]]
foreach edge { west east south north } {
  set row [format "  %-6s" $edge]
  foreach layer $pin_layers {
    set count 0
    if { [dict exists $pin_counts "$edge $layer"] } {
      set count [dict get $pin_counts "$edge $layer"]
    }
    append row [format " %6d" $count]
  }
  set total 0
  if { [dict exists $pin_counts $edge] } {
    set total [dict get $pin_counts $edge]
  }
  say "$row  [format %5d $total]"
}

# Slots as the pin script counts them: every second M4 and M6 track
# between 1 um inside the spine's ends, the same on the west and east edges
set band_low [expr { [um $south_top] + 1.0 }]
set band_high [expr { [um $north_bottom] - 1.0 }]
set slots 0
set slot_text {}
foreach layer_name { M4 M6 } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL" } {
    error "floorplan_figures: no $layer_name tracks"
  }
  set grid [$block findTrackGrid $layer]
  set step 0
  set taken 0
  foreach y [$grid getGridY] {
    set y [um $y]
    if { $y < $band_low || $y > $band_high } {
      continue
    }
    if { $step % 2 == 0 } {
      incr taken
    }
    incr step
  }
  lappend slot_text "$taken on $layer_name"
  incr slots $taken
}
say [format "  slots an edge  %d (%s) from y = %.3f to %.3f um" $slots [join $slot_text {, }] \
  $band_low $band_high]
foreach edge { east west } {
  set count [expr { [dict exists $pin_counts $edge] ? [dict get $pin_counts $edge] : 0 }]
  say [format "  %s pins in the slots  %d of %d (%.1f%%)" $edge $count $slots \
    [expr { 100.0 * $count / $slots }]]
}
say ""

# Nets of the long bus groups, keyed by net id
set ::group_nets [dict create]
proc add_nets { group nets } {
  foreach net $nets {
    dict set ::group_nets $group [$net getId] 1
  }
}

proc expected { inst pattern } {
  return [expr { $inst ne "" && [sequential $inst] && [string match $pattern [$inst getName]] }]
}

proc report_group { group title sources ends } {
  if { ![dict exists $::group_nets $group] } {
    error "floorplan_figures: no nets in the $title"
  }
  say "  $title: [dict size [dict get $::group_nets $group]] nets, $sources"
  say "    ends: [tally $ends]"
}

say "Long buses"
say "  a trace counts only where it ends at the stage named, the rest are marked left out"

# Write buses, back from the banks' wr_bus pins
set pin_names {}
set ends {}
set write_relays [dict create]
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match wr_bus* $pin] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend pin_names [regsub {\[.*} $pin ""]
    lassign [trace_back [$iterm getNet]] nets start
    if { [expected $start u_write_relay_*] } {
      add_nets write $nets
      dict set write_relays [$start getName] $start
      lappend ends [end_label $start]
    } else {
      lappend ends "[end_label $start] (left out)"
    }
  }
}
report_group write "write buses, relays to banks" "bank pins [tally $pin_names]" $ends

# Crossbar to the write relays, back from the relay registers' D pins
set ends {}
dict for { name inst } $write_relays {
  set iterm [$inst findITerm D]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "floorplan_figures: relay register $name has no connected D pin"
  }
  lassign [trace_back [$iterm getNet]] nets start
  if { [expected $start u_crossbar.*] } {
    add_nets relay $nets
    lappend ends [end_label $start]
  } else {
    lappend ends "[end_label $start] (left out)"
  }
}
report_group relay "write buses, crossbar to relays" "[dict size $write_relays] relay registers" $ends

# Read returns, forward from the banks' rs_ pins
set pin_names {}
set ends {}
set read_relays [dict create]
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match rs_* $pin] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend pin_names [regsub {\[.*} $pin ""]
    lassign [trace_forward [$iterm getNet]] nets stops
    foreach stop $stops {
      if { [expected $stop g_read_relay*] } {
        add_nets read $nets
        dict set read_relays [$stop getName] $stop
        lappend ends [end_label $stop]
      } else {
        lappend ends "[end_label $stop] (left out)"
      }
    }
  }
}
report_group read "read returns, banks to relays" "bank pins [tally $pin_names]" $ends

# Read relays to the collection register. The trace passes the select gates
# in front of that register too, because the placer is free to put them
# anywhere along the route.
set ends {}
dict for { name inst } $read_relays {
  set iterm [inst_term $inst OUTPUT]
  if { [$iterm getNet] eq "NULL" } {
    error "floorplan_figures: read relay register $name drives nothing"
  }
  lassign [trace_forward [$iterm getNet] 1] nets stops
  foreach stop $stops {
    if { [expected $stop u_read_control.*] } {
      add_nets collect $nets
      lappend ends [end_label $stop]
    } else {
      lappend ends "[end_label $stop] (left out)"
    }
  }
}
report_group collect "read returns, relays to collection" "[dict size $read_relays] relay registers" $ends

# Routed wire by layer in one pass over the nets, vias left out
set layer_names { M1 M2 M3 M4 M5 M6 M7 M8 M9 }
foreach name $layer_names {
  if { [[ord::get_db_tech] findLayer $name] eq "NULL" } {
    error "floorplan_figures: no layer $name in the technology"
  }
}
set path $::odb::dbWireDecoder_PATH
set point $::odb::dbWireDecoder_POINT
set point_extended $::odb::dbWireDecoder_POINT_EXT
set via $::odb::dbWireDecoder_VIA
set tech_via $::odb::dbWireDecoder_TECH_VIA
set done $::odb::dbWireDecoder_END_DECODE
set branches [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]

set decoder [odb::dbWireDecoder]
set lengths [dict create]
set net_counts [dict create signal 0 clock 0 write 0 relay 0 read 0 collect 0]
set unrouted {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  set id [$net getId]
  set groups [expr { $type eq "CLOCK" ? "clock" : "signal" }]
  foreach group { write relay read collect } {
    if { [dict exists $::group_nets $group $id] } {
      lappend groups $group
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
    continue
  }
  foreach group $groups {
    dict incr net_counts $group
  }

  $decoder begin $wire
  set net_lengths [dict create]
  set last ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $point || $opcode == $point_extended } {
      set here [$decoder getPoint]
      if { $last ne "" } {
        dict incr net_lengths $layer [expr { abs([lindex $here 0] - [lindex $last 0]) \
          + abs([lindex $here 1] - [lindex $last 1]) }]
      }
      set last $here
    } elseif { $opcode == $path || $opcode == $via || $opcode == $tech_via } {
      set handle [$decoder getLayer]
      if { ![info exists layer_of($handle)] } {
        set layer_of($handle) [$handle getName]
        if { $layer_of($handle) ni $layer_names } {
          error "floorplan_figures: net [$net getName] has wire on unknown layer $layer_of($handle)"
        }
      }
      set layer $layer_of($handle)
      if { $opcode == $path } {
        set last ""
      }
    } elseif { $opcode == $done } {
      break
    } elseif { $opcode in $branches } {
      error "floorplan_figures: net [$net getName] has a junction, short or virtual wire, not counted here"
    }
  }
  dict for { layer length } $net_lengths {
    foreach group $groups {
      dict incr lengths "$group $layer" $length
    }
  }
}

# A routed top has wire on every connected net
if { [dict get $net_counts signal] == 0 } {
  error "floorplan_figures: no signal net has wire, $::env(FIG_ODB) is not routed"
}
if { [llength $unrouted] > 0 } {
  error "floorplan_figures: [llength $unrouted] connected nets have no wire, first [lindex $unrouted 0]"
}

set columns {
  relay "crossbar to relays"
  write "relays to banks"
  read "banks to relays"
  collect "relays to collection"
  signal "all signal nets"
  clock "clock nets"
}
set totals [dict create]
dict for { group title } $columns {
  set total 0
  foreach layer $layer_names {
    if { [dict exists $lengths "$group $layer"] } {
      incr total [dict get $lengths "$group $layer"]
    }
  }
  dict set totals $group $total
}
say ""
say "  routed wire in mm by layer, with each layer's share of its group"
set header [format "  %-5s" layer]
dict for { group title } $columns {
  append header [format "  %-20s" $title]
}
say $header
foreach layer $layer_names {
  set row [format "  %-5s" $layer]
  dict for { group title } $columns {
    set length 0
    if { [dict exists $lengths "$group $layer"] } {
      set length [dict get $lengths "$group $layer"]
    }
    set share [expr { [dict get $totals $group] > 0 ? 100.0 * $length / [dict get $totals $group] : 0.0 }]
    append row [format "  %-20s" [format "%.1f (%.0f%%)" [expr { [um $length] / 1000.0 }] $share]]
  }
  say $row
}
set row [format "  %-5s" all]
dict for { group title } $columns {
  append row [format "  %-20s" [format "%.1f mm" [expr { [um [dict get $totals $group]] / 1000.0 }]]]
}
say $row
set row [format "  %-5s" nets]
dict for { group title } $columns {
  append row [format "  %-20s" [dict get $net_counts $group]]
}
say $row
say [format "  whole top  %.1f mm on %d nets" \
  [expr { [um [expr { [dict get $totals signal] + [dict get $totals clock] }]] / 1000.0 }] \
  [expr { [dict get $net_counts signal] + [dict get $net_counts clock] }]]
say ""

# Clock trees from the clk and reg_clk ports
foreach port { clk reg_clk } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "floorplan_figures: no connected port $port"
  }
  set cells {}
  set families {}
  set roles {}
  set registers {}
  set scan 0
  set bank_pins 0
  set macro_pins 0
  set others {}
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set clock_pin [expr { [[$iterm getMTerm] getSigType] eq "CLOCK" }]
      set kind [kind $inst]
      if { $kind eq "repeater" || ($kind eq "gate" && $clock_pin) } {
        lappend cells $master
        set name [plain_name $inst]
        if { [string first . $name] >= 0 } {
          set family "netlist"
        } else {
          regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name family
        }
        lappend families $family
        set output [[inst_term $inst OUTPUT] getNet]
        if { $output eq "NULL" || [llength [$output getITerms]] < 2 } {
          lappend roles "dummy loads"
        } elseif { $kind eq "gate" } {
          lappend roles "clock gates"
        } elseif { $family in { clk_delay clk_rebalance } } {
          lappend roles "delay buffers"
        } elseif { [string match *INV* $master] } {
          lappend roles "inverters"
        } else {
          lappend roles "buffers"
        }
        if { $output ne "NULL" } {
          lappend queue $output
        }
      } elseif { $kind eq "register" && $clock_pin } {
        lappend registers $master
        if { [$inst findITerm SI] ne "NULL" } {
          incr scan
        }
      } elseif { $kind eq "block" && [string match u_bank* [$inst getName]] } {
        incr bank_pins
      } elseif { $kind eq "block" } {
        incr macro_pins
      } else {
        lappend others "$master/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $registers] == 0 } {
    error "floorplan_figures: the tree of $port reaches no register"
  }
  say "Clock tree of $port"
  say "  tree cells [llength $cells]: [tally $roles]"
  say "    by master: [tally $cells]"
  say "    by name: [tally $families]"
  say "  register clock pins [llength $registers], $scan of them scan flops: [tally $registers]"
  say "  bank clock pins $bank_pins, other macro clock pins $macro_pins"
  say "  other loads [llength $others][expr { [llength $others] > 0 ? ": [tally $others]" : "" }]"
  say ""
}

if { $::stream ne "stdout" } {
  close $::stream
}
