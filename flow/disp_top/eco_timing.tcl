# Timing ECO on the routed top that keeps every placed cell's footprint
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ECO_FROM names the flow variant whose final database the round starts from
# (base: the routed top; eco: a second round on the first round's result).
# New cells and nets are named ECO_PREFIX_*, eco_* in the first round.
set from base
if { [info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "" } {
  set from $::env(ECO_FROM)
}
set ::eco_prefix eco
if { [info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne "" } {
  set ::eco_prefix $::env(ECO_PREFIX)
}
set base $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/$from
read_db $base/6_final.odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::step_start [clock seconds]
proc step_done { name } {
  puts "eco_timing: $name took [expr { [clock seconds] - $::step_start }] s"
  set ::step_start [clock seconds]
}

# Worst setup and hold at each corner, in ps
proc corner_slack {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach delay { max min } {
      set worst 1e9
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr { min($worst, [get_property $path_end slack]) }]
      }
      lappend figures [format "%s %s %.1f" $corner [dict get { max setup min hold } $delay] $worst]
    }
  }
  return [join $figures ", "]
}
set slack_before [corner_slack]
puts "eco_timing: before: $slack_before ps"
report_tns -digits 1
step_done "reading and timing"

# The tree stays as built (clock_freeze.tcl)
source $::env(DESIGN_DIR)/clock_freeze.tcl
clock_freeze 1

# Every placed cell stays where it is. New cells go into the gaps that the
# fillers leave.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The stage's layer adjustments and its incremental route's arguments
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/global_route.tcl
global_route -start_incremental

# Nets whose wiring the ECO changes
set ::touched [dict create]
proc touch_net { net } {
  dict set ::touched [$net getName] 1
}

# One new cell between a net and some of its loads, at a point in DBU
set ::eco_cells {}
proc add_cell { master net loads x y kind } {
  set block [ord::get_db_block]
  set index [llength $::eco_cells]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${::eco_prefix}_${kind}_$index"]
  set output [odb::dbNet_create $block "${::eco_prefix}_${kind}_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  touch_net $net
  touch_net $output
  return $inst
}

# A clock buffer between a frozen clock net and some of its pins. The nets
# are held only for the edit, and the new net is held like the rest of the
# tree.
proc clock_cell { master net loads x y kind } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst [add_cell $master $net $loads $x $y $kind]
  $net setDoNotTouch $held
  set output [[$inst findITerm Y] getNet]
  $output setSigType CLOCK
  $output setDoNotTouch $held
  $inst setDoNotTouch $held
  return $inst
}

# Slew against the extracted wires, as on the bank. A driver too weak for
# its whole net gets a buffer beside it that takes every load, otherwise the
# slow loads get one halfway between the driver and them. Clock nets and the
# clock gates' pins stay as built.
set slew_limit 320.0
set slow_nets [dict create]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [get_property $pin direction] ne "input" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
set slew_buffers 0
dict for {net_name net} $slow_nets {
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net isDoNotTouch] } {
    continue
  }
  set loads {}
  set all_loads {}
  set driver ""
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getInst] isDoNotTouch] } {
      continue
    }
    lappend all_loads $iterm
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
  set x [expr { double($sum_x) / [llength $loads] }]
  set y [expr { double($sum_y) / [llength $loads] }]
  if { $driver ne "" && [get_property $driver slew_max] > 0.7 * $slew_limit } {
    set loads $all_loads
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  } elseif { $driver ne "" } {
    # Halfway between the driver and the slow loads, as a repeater: beside
    # the loads the long wire stayed in front of the buffer (T26's ECO, whose
    # worst path after its route ran through such a buffer and its wire,
    # 251.9 ps, and whose worst slew pins were those buffers' inputs)
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    if { $found } {
      set x [expr { ($x + $driver_x) / 2.0 }]
      set y [expr { ($y + $driver_y) / 2.0 }]
    }
  }
  add_cell BUFx4f_ASAP7_75t_L $db_net $loads $x $y slew
  incr slew_buffers
}
puts "eco_timing: $slew_buffers slew buffers on [dict size $slow_nets] nets with slow loads"
step_done "slew repair"

# Clock pins over the 60 ps clock slew limit. In routed T26 four reg_clk
# registers of the register bridge hung at the far end of a long wire behind
# a repair buffer (120 ps at TT). A clock buffer at their centre takes them
# from that net. Slow pins far apart get a buffer a group: in the release
# layout one buffer at the centre of the west reset synchronizer and the
# bridge's request_level, 166 um apart, left request_level 110 um of wire
# (121.6 ps at TT).
set clock_slew_limit 55.0
set slow_clock_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $clock_slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    continue
  }
  dict lappend slow_clock_nets [[$iterm getNet] getName] $iterm
}
set clock_group_span [expr { 20 * $micron }]
set clock_slew_buffers 0
dict for {net_name loads} $slow_clock_nets {
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if { abs($x - $first_x) + abs($y - $first_y) <= $clock_group_span } {
        lset groups $index [list $first_x $first_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    clock_cell BUFx4f_ASAP7_75t_R [$block findNet $net_name] $members \
      [expr { $sum_x / $count }] [expr { $sum_y / $count }] clock_slew
    incr clock_slew_buffers
  }
}
puts "eco_timing: $clock_slew_buffers clock buffers for clock pins over $clock_slew_limit ps of slew"

# Threshold voltage swaps keep the footprint and the pins. Registers, clock
# gates and the frozen tree keep theirs.
proc faster_cell { cell } {
  if { [regexp {^(ASYNC|DFF|SDF|DHL|DLL|ICG)} $cell] } {
    return ""
  }
  if { [regexp {^(\w+)_ASAP7_75t_R$} $cell -> family] } {
    return ${family}_ASAP7_75t_L
  }
  if { [regexp {^(\w+)_ASAP7_75t_L$} $cell -> family] } {
    return ${family}_ASAP7_75t_SL
  }
  return ""
}
proc slower_cell { cell } {
  if { [regexp {^(ASYNC|DFF|SDF|DHL|DLL|ICG)} $cell] } {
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
set ::first_master [dict create]
proc swap_cell { name cell } {
  if { ![dict exists $::first_master $name] } {
    dict set ::first_master $name [get_name [[sta::find_instance $name] cell]]
  }
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$cell] 0]
}
proc worst_through { name delay } {
  set worst 1e9
  foreach output [get_pins -of_objects [sta::find_instance $name] -filter "direction==output"] {
    set worst [expr { min($worst, [get_property $output slack_$delay]) }]
  }
  return $worst
}
proc swappable { name } {
  return [expr { ![[sta::sta_to_db_inst [sta::find_instance $name]] isDoNotTouch] }]
}

# SLVT share within the specification's 28% of the standard cells
set physical { CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT }
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in $physical } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set slvt_cap [expr { int(0.28 * $cells) }]
puts "eco_timing: $slvt SLVT of $cells standard cells, at most $slvt_cap"

# Setup at the slow corner: logic cells on failing paths one threshold
# voltage faster, worst endpoints first, each kept only where the
# endpoint's setup improves and the hold through the cell stays above the
# floor (or no worse, where it was already below). Paths are read as names
# first, since a changed netlist ends the timer's path objects.
#
# The trials run with clock reconvergence pessimism removal off: with it on,
# each trial's update searched the common clock paths again and took about
# 0.3 s here (60 endpoints in six minutes). Without it hold reads some 30 ps
# pessimistic, so a cell's hold is taken with the removal at the start of
# the round, and each trial adds only its change to that.
set hold_floor 1.0
set setup_rounds 3
set setup_endpoints 400
set faster 0
for { set round 1 } { $round <= $setup_rounds } { incr round } {
  set failing {}
  set hold_start [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $setup_endpoints \
      -endpoint_path_count 1 -slack_max 0] {
    set names [dict create]
    foreach point [get_property $path_end points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      if { $inst ne "" && [faster_cell [get_name [$inst cell]]] ne "" } {
        dict set names [get_full_name $inst] 1
      }
    }
    lappend failing [list [get_full_name [get_property $path_end endpoint]] [dict keys $names]]
  }
  foreach entry $failing {
    foreach name [lindex $entry 1] {
      if { ![dict exists $hold_start $name] } {
        dict set hold_start $name [worst_through $name min]
      }
    }
  }
  sta::set_crpr_enabled 0
  set tried [dict create]
  set changes 0
  foreach entry $failing {
    lassign $entry endpoint_name names
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $names {
      if { [dict exists $tried $name] || ![swappable $name] } {
        continue
      }
      dict set tried $name 1
      set setup_before [get_property $endpoint slack_max]
      if { $setup_before >= 0.0 } {
        break
      }
      set cell [get_name [[sta::find_instance $name] cell]]
      set quicker [faster_cell $cell]
      if { [string match *_SL $quicker] && $slvt >= $slvt_cap } {
        continue
      }
      set hold_before [worst_through $name min]
      swap_cell $name $quicker
      set setup_after [get_property $endpoint slack_max]
      set hold [dict get $hold_start $name]
      set hold_after [expr { $hold + [worst_through $name min] - $hold_before }]
      if { $setup_after > $setup_before && $hold_after >= min($hold_floor, $hold) } {
        incr changes
        if { [string match *_SL $quicker] } {
          incr slvt
        }
        continue
      }
      swap_cell $name $cell
    }
  }
  sta::set_crpr_enabled 1
  incr faster $changes
  puts "eco_timing: setup round $round, [llength $failing] endpoints, $changes cells made faster, $slvt SLVT"
  if { $changes == 0 } {
    break
  }
}
puts "eco_timing: after the setup swaps: [corner_slack] ps"
step_done "setup swaps"

# A clock buffer taken out again, its pins back on the net it came from
proc clock_cell_remove { buffer input_touched } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $buffer setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set index [lsearch -exact $::eco_cells $buffer]
  set ::eco_cells [lreplace $::eco_cells $index $index]
  dict unset ::touched [$output getName]
  if { !$input_touched } {
    dict unset ::touched [$input getName]
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input setDoNotTouch $held
}

# Port registers before the window. Sign-off holds every register on a port
# path within 44.4 ps of the clock's mean arrival at each corner, and in
# routed T26 a request valid copy stood 108.2 ps before it at SS, on a leaf
# that the tree's balancing could not delay alone. Such a register gets
# clock buffers beside its clock pin until it stands within 40 ps at both
# corners, while no setup, output or hold slack drops below its floor.
source /opt/signoff/sdc.tcl
set window 40e-12
set window_master BUFx2_ASAP7_75t_R
set output_margin 10.0
set window_registers [dict create]
foreach path_end [find_timing_paths -from [get_ports { lane*_* rd_req_* }] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set window_registers [get_full_name [[get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports { lane*_ready rd_* }] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set window_registers [get_full_name [[get_property $path_end startpoint] instance]] 1
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set clock_mean [dict create]
foreach corner $::env(CORNERS) {
  set total 0.0
  dict for {pin corners} $latencies {
    set total [expr { $total + [dict get $corners $corner] }]
  }
  dict set clock_mean $corner [expr { $total / [dict size $latencies] }]
}

# Offset from the window at the corner where it is largest: negative while
# early, positive once late
proc window_offset { pin } {
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  set early 0.0
  set late 0.0
  foreach corner $::env(CORNERS) {
    set offset [expr { [dict get $arrivals $corner] - [dict get $::clock_mean $corner] }]
    set early [expr { min($early, $offset + $::window) }]
    set late [expr { max($late, $offset - $::window) }]
  }
  return [list $early $late]
}

proc data_slack { name } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction==input"] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  return [list $setup $hold [worst_through $name max]]
}

set early_registers {}
dict for {pin corners} $latencies {
  set name [get_full_name [$pin instance]]
  if { [dict exists $window_registers $name] && [lindex [window_offset $pin] 0] < 0.0 } {
    lappend early_registers [list [get_full_name $pin] $name]
  }
}
set window_buffers 0
set window_fixed 0
foreach entry $early_registers {
  lassign $entry pin_name name
  set pin [sta::find_pin $pin_name]
  set clock_pin [sta::sta_to_db_pin $pin]
  set added 0
  while { $added < 5 && [lindex [window_offset $pin] 0] < 0.0 } {
    lassign [data_slack $name] setup_before hold_before output_before
    lassign [$clock_pin getAvgXY] found x y
    set input_touched [dict exists $::touched [[$clock_pin getNet] getName]]
    set buffer [clock_cell $window_master [$clock_pin getNet] [list $clock_pin] $x $y window]
    lassign [data_slack $name] setup hold output
    if { [lindex [window_offset $pin] 1] <= 0.0 && $setup >= min(0.0, $setup_before)
         && $output >= min($output_margin, $output_before) && $hold >= min($hold_floor, $hold_before) } {
      incr added
      continue
    }
    clock_cell_remove $buffer $input_touched
    break
  }
  incr window_buffers $added
  if { [lindex [window_offset $pin] 0] >= 0.0 } {
    incr window_fixed
  }
}
puts "eco_timing: [llength $early_registers] port registers before the window,\
  $window_fixed brought within it by $window_buffers clock buffers"
step_done "port registers"

# Hold below the floor at either corner: a chain of delay cells before the
# input pin nearest the endpoint whose setup slack can take it. Delays in ps
# at about 1 fF and a 20 ps edge, with the flow's 5% derating: the setup
# cost at the slow corner, then the hold gain at the slow and at the fast
# corner.
set delay_cells {
  HB1xp67_ASAP7_75t_R { 42 28 15 }
  HB2xp67_ASAP7_75t_R { 64 42 22 }
  HB3xp67_ASAP7_75t_R { 90 55 28 }
  HB4xp67_ASAP7_75t_R { 117 70 35 }
}
set setup_margin 10.0
set longest_chain 6

# The shortest chain that gives the hold asked for at both corners
proc delay_chain { need_slow need_fast } {
  set chain {}
  while { ($need_slow > 0 || $need_fast > 0) && [llength $chain] < $::longest_chain } {
    set pick ""
    dict for {master delays} $::delay_cells {
      lassign $delays cost slow fast
      set pick $master
      if { $slow >= $need_slow && $fast >= $need_fast } {
        break
      }
    }
    lassign [dict get $::delay_cells $pick] cost slow fast
    lappend chain $pick
    set need_slow [expr { $need_slow - $slow }]
    set need_fast [expr { $need_fast - $fast }]
  }
  return $chain
}
proc chain_cost { chain } {
  set cost 0.0
  foreach master $chain {
    set cost [expr { $cost + [lindex [dict get $::delay_cells $master] 0] }]
  }
  return $cost
}

set hold_rounds 3
set delay_count 0
for { set round 1 } { $round <= $hold_rounds } { incr round } {
  set need [dict create]
  set paths [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_floor] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      dict set need $endpoint $corner [expr { $hold_floor - [get_property $path_end slack] }]
      if { ![dict exists $paths $endpoint] } {
        set pins {}
        foreach point [get_property $path_end points] {
          lappend pins [get_full_name [get_property $point pin]]
        }
        dict set paths $endpoint [lreverse $pins]
      }
    }
  }
  set chains [dict create]
  set limited 0
  set blocked 0
  dict for {endpoint pins} $paths {
    set corners [dict get $need $endpoint]
    set chain [delay_chain [expr { [dict exists $corners slow] ? [dict get $corners slow] : 0 }] \
      [expr { [dict exists $corners fast] ? [dict get $corners fast] : 0 }]]
    set cost [chain_cost $chain]
    set best ""
    set best_slack -1e9
    foreach name $pins {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || [get_property $pin direction] ne "input" || [get_property $pin is_port] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch] } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup >= $cost + $setup_margin } {
        set best $name
        set best_slack $setup
        break
      }
      if { $setup > $best_slack } {
        set best $name
        set best_slack $setup
      }
    }
    while { [llength $chain] > 0 && [chain_cost $chain] + $setup_margin > $best_slack } {
      set chain [lrange $chain 0 end-1]
    }
    if { [llength $chain] == 0 } {
      incr blocked
      continue
    }
    if { [chain_cost $chain] < $cost } {
      incr limited
    }
    if { ![dict exists $chains $best] } {
      dict set chains $best $chain
    }
  }
  puts "eco_timing: hold round $round, [dict size $paths] endpoints, [dict size $chains] pins delayed\
    ($limited short of their need), $blocked without setup slack"
  if { [dict size $chains] == 0 } {
    break
  }
  dict for {name chain} $chains {
    set load [sta::sta_to_db_pin [sta::find_pin $name]]
    lassign [$load getAvgXY] found x y
    foreach master $chain {
      add_cell $master [$load getNet] [list $load] $x $y hold
      incr delay_count
    }
  }
}
step_done "hold delay cells"

# Hold still below the floor: logic cells on the hold path one threshold
# voltage slower, kept where the endpoint's hold improves and the setup
# slack through the cell stays above the margin
set slow_rounds 2
set slower 0
for { set round 1 } { $round <= $slow_rounds } { incr round } {
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 300 -endpoint_path_count 1 \
      -slack_max $hold_floor] {
    set names [dict create]
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      set inst [get_cells -of_objects [get_property $point pin]]
      if { $inst ne "" && [slower_cell [get_name [$inst cell]]] ne "" } {
        dict set names [get_full_name $inst] 1
      }
    }
    lappend failing [list [get_full_name [get_property $path_end endpoint]] [dict keys $names]]
  }
  set changes 0
  foreach entry $failing {
    lassign $entry endpoint_name names
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $names {
      if { ![swappable $name] } {
        continue
      }
      set hold_before [get_property $endpoint slack_min]
      if { $hold_before >= $hold_floor } {
        break
      }
      set cell [get_name [[sta::find_instance $name] cell]]
      set reluctant [slower_cell $cell]
      swap_cell $name $reluctant
      set hold_after [get_property $endpoint slack_min]
      if { $hold_after > $hold_before && [worst_through $name max] >= $setup_margin } {
        incr changes
        if { [string match *_SL $cell] } {
          incr slvt -1
        }
        continue
      }
      swap_cell $name $cell
    }
  }
  incr slower $changes
  puts "eco_timing: slower round $round, [llength $failing] endpoints, $changes cells made slower"
  if { $changes == 0 } {
    break
  }
}
step_done "hold swaps"

set swapped 0
dict for {name master} $::first_master {
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  if { [[$inst getMaster] getName] eq $master } {
    continue
  }
  incr swapped
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      touch_net [$iterm getNet]
    }
  }
}
set slack_edited [corner_slack]
puts "eco_timing: $slew_buffers slew buffers, $delay_count hold delay cells, $faster cells made faster,\
  $slower made slower ($swapped cells of another threshold voltage), $slvt SLVT of $cells,\
  $window_buffers clock buffers on port registers, $clock_slew_buffers for clock slew"
puts "eco_timing: after the edits: $slack_edited ps (new nets without parasitics)"
report_tns -digits 1
# The paths left for the next round, in the stage's report folder
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields { slew cap fanout } -format end > $::env(REPORTS_DIR)/6_0_eco_setup_left.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields { slew cap fanout } >> $::env(REPORTS_DIR)/6_0_eco_setup_left.rpt

# ECO_EDIT_ONLY=1 stops here, to try the edits without placing or routing them
if { [info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY) } {
  puts "eco_timing: edits only, nothing written"
  exit
}

# New cells into the gaps, every other cell where it was
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "placement"

# Wiring to route again: every net of a new cell, every net of a cell whose
# master changed (a swapped master keeps its wires' shapes but not their
# ties to its pins, which sign-off then reads as opens), and every net with
# a shape on M1 or M2 (or a via onto them) over a new cell, since the router
# cannot move kept wires off the new cell's pins. The new cells are buffers
# and delay cells, whose pins and obstructions lie on M1 only; a wire on M3
# or above passes over them (T26's first ECO also took M3, and half of its
# 9,162 rerouted nets were there only for crossing a new cell). New cells are binned on a 5 um grid so that
# each shape is compared with the few cells near it.
set bin [expr { 5 * $micron }]
set margin [expr { round(0.1 * $micron) }]
set bins [dict create]
foreach inst $::eco_cells {
  set box [$inst getBBox]
  set rect [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  lassign $rect xlo ylo xhi yhi
  for { set i [expr { $xlo / $bin }] } { $i <= $xhi / $bin } { incr i } {
    for { set j [expr { $ylo / $bin }] } { $j <= $yhi / $bin } { incr j } {
      dict lappend bins "$i,$j" $rect
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path_shape [odb::dbWirePathShape]
set wire_path [odb::dbWirePath]
# Nets with a port keep their wires, and the router mends a crossing on such
# a net as a violation. The incremental route on T26 still stops on reg_clk's
# net in the router's connectivity check (DRT-0206), kept or rerouted.
set crossing_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [dict exists $::touched [$net getName]] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set crossing 0
  $path_iterator begin $wire
  while { !$crossing && [$path_iterator getNextPath $wire_path] } {
    while { !$crossing && [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [$shape getTechLayer]
      if { $layer eq "NULL" && [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      }
      if { $layer ne "NULL" && [$layer getRoutingLevel] > 2 } {
        continue
      }
      set sxlo [$shape xMin]
      set sylo [$shape yMin]
      set sxhi [$shape xMax]
      set syhi [$shape yMax]
      for { set i [expr { $sxlo / $bin }] } { !$crossing && $i <= $sxhi / $bin } { incr i } {
        for { set j [expr { $sylo / $bin }] } { !$crossing && $j <= $syhi / $bin } { incr j } {
          if { ![dict exists $bins "$i,$j"] } {
            continue
          }
          foreach rect [dict get $bins "$i,$j"] {
            lassign $rect xlo ylo xhi yhi
            if { $sxhi > $xlo && $sxlo < $xhi && $syhi > $ylo && $sylo < $yhi } {
              set crossing 1
              break
            }
          }
        }
      }
    }
  }
  if { $crossing } {
    touch_net $net
    incr crossing_nets
  }
}
set rewired 0
set clock_rewired 0
dict for {name flag} $::touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ni { SIGNAL CLOCK } } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rewired
  if { [$net isDoNotTouch] } {
    incr clock_rewired
  }
}
puts "eco_timing: $rewired nets to route again ($crossing_nets only for crossing a new cell,\
  $clock_rewired of the clock tree)"
step_done "nets to route"

# The stage's ten congestion iterations, not the router's default fifty: with
# fifty, the incremental route of some 32,000 nets through the spine had not
# ended after an hour
global_route -end_incremental -congestion_iterations 10
step_done "incremental global route"

clock_freeze 0
# The new clock buffers' supplies, which the connection above skipped while
# the tree was held
global_connect
puts "eco_timing: before: $slack_before ps"
puts "eco_timing: after the edits: $slack_edited ps (new nets without parasitics)"

# The detailed route runs in a session of its own (eco_route.tcl), which
# reads the guides from the database. Beside this session's timer and
# parasitics the router held 40 GB, so that nothing else could run.
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_grt.sdc
