# Timing ECO on the routed bank that keeps every placed cell's footprint
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(WORK_HOME)/results/asap7/disp_bank/base
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of every net, to find the nets whose wiring the ECO changes
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Every placed cell stays where it is. New cells go into the gaps that the
# fillers leave, and the cells they replace keep their size.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# One new cell between a net and some of its loads, at a point in microns
set ::eco_cells {}
proc add_cell { master net loads x y kind } {
  set block [ord::get_db_block]
  set index [llength $::eco_cells]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_${kind}_$index"]
  set output [odb::dbNet_create $block "eco_${kind}_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# Slew against the extracted wires. A driver too weak for its whole net
# gets a buffer beside it that takes every load. Otherwise the loads that
# see a slow edge get a buffer of their own beside them. Either way the
# driver keeps its size.
set slew_limit 320.0
set slow_loads [dict create]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [get_property $pin direction] ne "input" } {
      continue
    }
    dict set slow_loads [get_full_name [get_nets -of_objects $pin]] 1
  }
}
dict for {net_name flag} $slow_loads {
  set net [$block findNet $net_name]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] > 0.7 * $slew_limit } {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  set x [expr { double($sum_x) / [llength $loads] }]
  set y [expr { double($sum_y) / [llength $loads] }]
  if { $driver ne "NULL" && [get_property [sta::find_pin \
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slew_max] > 0.7 * $slew_limit } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
  }
  set cell [add_cell BUFx4f_ASAP7_75t_L $net $loads $x $y slew]
  puts "eco_timing: [$cell getName] drives [llength $loads] loads of $net_name"
}

# Hold below the floor: a delay cell before the input pin nearest the
# endpoint whose setup slack can take the cell's 50 ps at the slow corner. Paths are read as names first,
# since a changed netlist ends the timer's path objects.
set hold_floor 1.0
set delay_cell_setup 50.0
set failing {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 50 \
    -endpoint_path_count 1] {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend failing [list [get_property $path slack] [lreverse $pins]]
}
foreach entry $failing {
  lassign $entry slack pins
  foreach name $pins {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin slack_max] < $delay_cell_setup } {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    lassign [$load getAvgXY] found x y
    set cell [add_cell HB1xp67_ASAP7_75t_R [$load getNet] [list $load] $x $y hold]
    puts [format "eco_timing: %s before %s, hold %.1f ps" [$cell getName] $name $slack]
    break
  }
}

# Setup that hold repair took: hold cells on failing paths one threshold
# voltage lower, kept only where the endpoint's setup improves and its hold
# stays above the floor. A cell of another threshold voltage has the same
# footprint and pins. Sign-off read setup about 6 ps worse and
# hold about 4 ps better than this session on the same database, hence
# the setup target and the hold floor.
set setup_target 8.0
proc faster_cell { cell } {
  if { [regexp {^((HB|BUF)\w+)_ASAP7_75t_R$} $cell -> family] } {
    return ${family}_ASAP7_75t_L
  }
  if { [regexp {^((HB|BUF)\w+)_ASAP7_75t_L$} $cell -> family] } {
    return ${family}_ASAP7_75t_SL
  }
  return ""
}
set resized 0
for { set round 0 } { $round < 6 } { incr round } {
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { [regexp {^hold} [get_name $inst]] && [faster_cell [get_name [$inst cell]]] ne "" } {
        lappend cells [get_full_name $inst]
      }
    }
    lappend failing [list [get_full_name [$path_end pin]] [lsort -unique $cells]]
  }
  set changes 0
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $cells {
      set inst [get_cells $name]
      set cell [get_name [$inst cell]]
      set smaller [faster_cell $cell]
      if { $smaller eq "" } {
        continue
      }
      set setup_before [get_property $endpoint slack_max]
      if { $setup_before >= $setup_target } {
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
      set setup_after [get_property $endpoint slack_max]
      set hold_after [get_property $endpoint slack_min]
      if { $setup_after > $setup_before && $hold_after >= $hold_floor } {
        incr changes
        puts [format "eco_timing: %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f ps" \
          $name $cell $smaller $setup_before $setup_after $hold_after]
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
  }
  incr resized $changes
  if { $changes == 0 } {
    break
  }
}
# Hold still below the floor: logic cells on the hold path one threshold
# voltage higher, kept where the endpoint's hold improves and the setup
# slack through the cell stays above 5 ps. The cell keeps its footprint.
proc slower_cell { cell } {
  if { [regexp {^(SDF|DFF|ICG)} $cell] } {
    return ""
  }
  if { [regexp {^(\w+)_ASAP7_75t_SL$} $cell -> family] } {
    return ${family}_ASAP7_75t_L
  }
  if { [regexp {^(\w+)_ASAP7_75t_L$} $cell -> family] } {
    return ${family}_ASAP7_75t_R
  }
  return ""
}
set slowed 0
for { set round 0 } { $round < 3 } { incr round } {
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 50 \
      -endpoint_path_count 1] {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set inst [get_cells -of_objects [get_property $point pin]]
      if { $inst ne "" } {
        lappend cells [get_full_name $inst]
      }
    }
    lappend failing [list [get_full_name [get_property $path endpoint]] [lsort -unique $cells]]
  }
  set changes 0
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $cells {
      set inst [get_cells $name]
      set cell [get_name [$inst cell]]
      set slower [slower_cell $cell]
      set hold_before [get_property $endpoint slack_min]
      if { $slower eq "" || $hold_before >= $hold_floor } {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      set hold_after [get_property $endpoint slack_min]
      set setup_after 1e6
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set setup_after [expr { min($setup_after, [get_property $output slack_max]) }]
      }
      if { $hold_after > $hold_before && $setup_after >= 5.0 } {
        incr changes
        puts [format "eco_timing: %s %s -> %s, hold %.1f -> %.1f ps, setup through it %.1f ps" \
          $name $cell $slower $hold_before $hold_after $setup_after]
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
  }
  incr slowed $changes
  if { $changes == 0 } {
    break
  }
}
puts "eco_timing: [llength $::eco_cells] cells added, $resized hold cells made faster, $slowed cells made slower"

# New cells into the gaps, every other cell where it was
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wiring to route again: every net whose pins changed, every net of a cell
# whose master changed (a swapped master keeps its wires' shapes but not
# their ties to its pins, which sign-off then reads as opens), and every net
# with a shape on M1 to M3 over a new cell, since the router cannot move
# kept wires off the new cell's pins
set touched [dict create]
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set boxes {}
set margin [expr { round(0.1 * $micron) }]
foreach inst $::eco_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}
set path_iterator [odb::dbWirePathItr]
set path_shape [odb::dbWirePathShape]
set wire_path [odb::dbWirePath]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  set crossing 0
  $path_iterator begin $wire
  while { !$crossing && [$path_iterator getNextPath $wire_path] } {
    while { !$crossing && [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > 3 } {
        continue
      }
      foreach box $boxes {
        lassign $box xlo ylo xhi yhi
        if { [$shape xMax] > $xlo && [$shape xMin] < $xhi && [$shape yMax] > $ylo && [$shape yMin] < $yhi } {
          set crossing 1
          break
        }
      }
    }
  }
  if { $crossing } {
    dict set touched [$net getName] 1
  }
}
set rewired 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "eco_timing: $rewired nets to route again"

global_route -end_incremental

# Without a changed net every wire stands as it is
set failed 0
if { $rewired > 0 } {
  # The router can stop on a pin without an access point on a net that the
  # ECO did not touch (DRT-1231). Such nets lose their wires too, and the
  # router runs again.
  for { set attempt 0 } { $attempt < 4 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { [llength $pins] == 0 } {
      error $message
    }
    foreach { line pin_name } $pins {
      set iterm [sta::sta_to_db_pin [sta::find_pin [string map {\\ {}} $pin_name]]]
      set net [$iterm getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco_timing: [$net getName] routed again for $pin_name"
    }
  }
  if { $failed } {
    error "eco_timing: detailed route failed four times"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
