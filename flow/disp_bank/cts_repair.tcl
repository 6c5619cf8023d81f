# Leaf nets, gated groups and memory clocks on the built tree, then repair

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::tree_buffer BUFx12f_ASAP7_75t_L
set ::tree_buffer_count 0
set ::memory_buffers {}

# The committed constraints again, so that port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

# Ungated tree nets, from the port through tree buffers only
proc ungated_tree_nets {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set nets [list $clock_net]
  set pending [list $clock_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if { $next ne "NULL" && [lsearch -exact $nets $next] < 0 } {
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

proc is_tree_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at a pin, midway between early and late, per corner
proc clock_arrivals { iterm } {
  sta::worst_slack_cmd max
  set pin [sta_pin $iterm]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk] } {
    return {}
  }
  set result {}
  dict for {corner time} [dict get $arrivals clk] {
    dict set result $corner [sta::time_sta_ui $time]
  }
  return $result
}

# A tree buffer between a net and some of its loads, placed at a point in
# microns for detailed placement to legalize
proc add_tree_buffer { net loads location kind } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set name "clkbuf_${kind}_[incr ::tree_buffer_count]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
  set output [odb::dbNet_create $block "clknet_${kind}_$::tree_buffer_count"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round([lindex $location 0] * $micron) }] [expr { round([lindex $location 1] * $micron) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc distance_um { a b } {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double(abs($ax - $bx) + abs($ay - $by)) / $micron }]
}

# Nets at and below a net, through tree buffers
proc nets_below { net } {
  set nets [list $net]
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if { $next ne "NULL" && [lsearch -exact $nets $next] < 0 } {
          lappend nets $next
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# Tree nets to hang a pin on, with their driver's arrival at both corners;
# the memories' own buffers take no other load
proc tree_candidates {} {
  set candidates {}
  foreach net [ungated_tree_nets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [lsearch -exact $::memory_buffers [$driver getInst]] >= 0 } {
      continue
    }
    set arrivals [clock_arrivals $driver]
    if { [dict size $arrivals] == 0 } {
      continue
    }
    lappend candidates [list $net $driver [dict get $arrivals slow] [dict get $arrivals fast]]
  }
  return $candidates
}

# Tree buffers left without a load after a move keep switching, so they go
proc remove_idle_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![is_tree_buffer $inst] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Leaf nets whose sinks straddle a memory
#
# The router takes such a net around the memory, which the placement
# estimate does not see, and the far sinks get a slow edge. The sinks on the
# far side of the memory get a buffer of their own, driven from the leaf
# buffer's own input so that they keep the leaf's depth.
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}
set halo [expr { 2 * $micron }]
set split_count 0
foreach inst [$block getInsts] {
  if { ![is_tree_buffer $inst] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set driver [$inst findITerm Y]
  set net [$driver getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach memory $memories {
    set box [$memory getBBox]
    set xlo [expr { [$box xMin] - $halo }]
    set xhi [expr { [$box xMax] + $halo }]
    set ylo [expr { [$box yMin] - $halo }]
    set yhi [expr { [$box yMax] + $halo }]
    set west {}
    set east {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { $y < $ylo || $y > $yhi } {
        continue
      }
      if { $x < $xlo } {
        lappend west $iterm
      } elseif { $x > $xhi } {
        lappend east $iterm
      }
    }
    if { [llength $west] == 0 || [llength $east] == 0 } {
      continue
    }
    if { $driver_x < ($xlo + $xhi) / 2 } {
      set far $east
    } else {
      set far $west
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr { double($sum_x) / [llength $far] / $micron }] \
      [expr { double($sum_y) / [llength $far] / $micron }]]
    set parent [[[$driver getInst] findITerm A] getNet]
    set sibling NULL
    set sibling_distance 1e12
    foreach iterm [$parent getITerms] {
      set other [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_tree_buffer $other] || $other eq [$driver getInst] } {
        continue
      }
      set output [$other findITerm Y]
      lassign [$output getAvgXY] found x y
      if { ($far eq $east && $x <= $xhi) || ($far eq $west && $x >= $xlo) } {
        continue
      }
      set distance [expr { abs($x - [lindex $location 0] * $micron) + abs($y - [lindex $location 1] * $micron) }]
      if { $distance < $sibling_distance } {
        set sibling $output
        set sibling_distance $distance
      }
    }
    if { $sibling ne "NULL" } {
      foreach iterm $far {
        $iterm disconnect
        $iterm connect [$sibling getNet]
      }
      puts [format "cts_repair: %d sinks of %s beyond %s moved to %s" [llength $far] \
        [$net getName] [$memory getName] [[$sibling getNet] getName]]
    } else {
      set buffer [add_tree_buffer $parent $far $location split]
      puts [format "cts_repair: %d sinks of %s beyond %s on %s, driven from %s" [llength $far] \
        [$net getName] [$memory getName] [$buffer getName] [$parent getName]]
    }
    incr split_count
    break
  }
}
estimate_parasitics -placement

# Register groups
#
# A group is the set of registers below one root pin: the clock pin of a
# clock gate, or for ungated registers first the input of their whole
# subtree and then that of each leaf buffer. The ungated leaves hold the
# valid, match and request registers on port paths, whose hold at the fast
# corner needs them at the mean too.
proc group_root { iterm } {
  set net [$iterm getNet]
  set root NULL
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $root
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst findITerm CLK]
    }
    if { ![is_tree_buffer $inst] } {
      return $root
    }
    set input [$inst findITerm A]
    if { $root eq "NULL" || ($::group_level eq "subtree" && [llength [$net getITerms]] > 2) } {
      set root $input
    }
    set net [$input getNet]
    if { [info exists ::shared_nets([$net getName])] } {
      return $root
    }
  }
}

# Nets that also feed a clock gate or a memory are shared, and an ungated
# subtree starts below them
proc mark_shared_nets {} {
  array unset ::shared_nets
  foreach net [ungated_tree_nets] {
    foreach below [nets_below $net] {
      foreach iterm [$below getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$iterm isInputSignal] && ([string match ICG* [$master getName]] || [$master isBlock]) } {
          set ::shared_nets([$net getName]) 1
        }
      }
    }
  }
  set ::shared_nets([[[[ord::get_db_block] findBTerm clk] getNet] getName]) 1
}

proc measure_groups {} {
  lassign [::clock_arrival::measure clk] clock_name register_pins register_means
  set ::register_means {}
  dict for {corner mean} $register_means {
    dict set ::register_means $corner [sta::time_sta_ui $mean]
  }
  set groups {}
  dict for {pin corners} $register_pins {
    set root [group_root [lindex [sta::sta_to_db_pin $pin] 0]]
    if { $root eq "NULL" } {
      continue
    }
    dict for {corner time} $corners {
      dict lappend groups $root $corner [sta::time_sta_ui $time]
    }
  }
  set ::groups {}
  dict for {root values} $groups {
    set means {}
    set count 0
    foreach {corner time} $values {
      dict lappend means $corner $time
    }
    dict for {corner times} $means {
      set count [llength $times]
      dict set ::groups $root $corner [expr { [tcl::mathop::+ {*}$times] / $count }]
    }
    dict set ::groups $root count $count
  }
}

proc report_groups { label } {
  dict for {root values} $::groups {
    set name "[[$root getInst] getName]/[[$root getMTerm] getName]"
    puts [format "cts_repair: %s %-44s %4d registers, slow %6.1f ps (%+5.1f), fast %6.1f ps (%+5.1f), on %s" \
      $label $name [dict get $values count] \
      [dict get $values slow] [expr { [dict get $values slow] - [dict get $::register_means slow] }] \
      [dict get $values fast] [expr { [dict get $values fast] - [dict get $::register_means fast] }] \
      [[$root getNet] getName]]
  }
}

# Gated groups onto the tree net that brings their mean nearest the mean
#
# The tree builder balances the gates' own tree against the register tree
# coarsely, and a group hung on a late delay chain puts its port registers
# 70 ps after the mean. Each group root moves to the tree net, near it,
# whose driver switches so that the group's mean lands on the registers'
# mean, with 1 ps a micron of distance in the cost. Three rounds, because
# the mean moves with the groups.
proc group_cost { slow fast } {
  return [expr { abs($slow - $::target_slow) + abs($fast - $::target_fast) }]
}
set group_tolerance 8.0
set distance_cost 1.0
set ::buffer_delay 17.0
mark_shared_nets
foreach ::group_level { subtree leaf } {
  for { set round 1 } { $round <= 3 } { incr round } {
    measure_groups
    if { $round == 1 && $::group_level eq "subtree" } {
      report_groups before
    }
    set ::target_slow [dict get $::register_means slow]
    set ::target_fast [dict get $::register_means fast]
    set target_slow $::target_slow
    set target_fast $::target_fast
    set candidates [tree_candidates]
    set moved 0
    dict for {root values} $::groups {
      set root_arrivals [clock_arrivals $root]
      set delay_slow [expr { [dict get $values slow] - [dict get $root_arrivals slow] }]
      set delay_fast [expr { [dict get $values fast] - [dict get $root_arrivals fast] }]
      set current_cost [group_cost [dict get $values slow] [dict get $values fast]]
      if { abs([dict get $values slow] - $target_slow) < $group_tolerance \
        && abs([dict get $values fast] - $target_fast) < $group_tolerance } {
        continue
      }
      set own {}
      if { [is_tree_buffer [$root getInst]] } {
        set own [nets_below [[[$root getInst] findITerm Y] getNet]]
      }
      set best ""
      set best_cost $current_cost
      foreach candidate $candidates {
        lassign $candidate net driver slow fast
        if { [lsearch -exact $own $net] >= 0 || $net eq [$root getNet] } {
          continue
        }
        set cost [expr { [group_cost [expr { $slow + $delay_slow }] [expr { $fast + $delay_fast }]] \
          + $distance_cost * [distance_um $driver $root] }]
        if { $cost < $best_cost - 5.0 } {
          set best $candidate
          set best_cost $cost
        }
      }
      # A group that no net can bring late enough gets a tree buffer of its own
      set buffered_cost [group_cost [expr { [dict get $values slow] + $::buffer_delay }] \
        [expr { [dict get $values fast] + 0.6 * $::buffer_delay }]]
      if { $best eq "" && $buffered_cost < $current_cost - 5.0 } {
        set old [[$root getNet] getName]
        set location [lrange [$root getAvgXY] 1 2]
        set buffer [add_tree_buffer [$root getNet] [list $root] [list [expr { [lindex $location 0] / $micron }] \
          [expr { [lindex $location 1] / $micron }]] group]
        puts [format "cts_repair: %s round %d %s/%s behind %s on %s, expected slow %.1f ps against %.1f" $::group_level $round \
          [[$root getInst] getName] [[$root getMTerm] getName] [$buffer getName] $old \
          [expr { [dict get $values slow] + $::buffer_delay }] $target_slow]
        incr moved
        continue
      }
      if { $best eq "" } {
        continue
      }
      lassign $best net driver slow fast
      set old [[$root getNet] getName]
      $root disconnect
      $root connect $net
      puts [format "cts_repair: %s round %d %s/%s from %s to %s, expected slow %.1f ps against %.1f" $::group_level $round \
        [[$root getInst] getName] [[$root getMTerm] getName] $old [$net getName] \
        [expr { $slow + $delay_slow }] $target_slow]
      incr moved
    }
    set removed [remove_idle_tree_buffers]
    estimate_parasitics -placement
    puts "cts_repair: $::group_level round $round moved $moved group roots, removed $removed idle tree buffers"
    if { $moved == 0 } {
      break
    }
  }
}
measure_groups
report_groups after

# Memory clocks, each memory on a tree buffer of its own
#
# Paths into the memories are short and need 50 ps of hold, while their
# outputs have the whole cycle less the clock-to-output, so the memories are
# clocked about 60 ps before the registers' mean. A buffer beside the
# memory's pins drives its 25 fF clock pins over a short net, where a shared
# tree net gave a slow edge and the bank's worst supply drop.
set memory_lead 60.0
set memory_target_slow [expr { [dict get $::register_means slow] - $memory_lead }]
set memory_pins {}
foreach iterm $::memory_clock_pins {
  dict lappend memory_pins [$iterm getInst] $iterm
}
set candidates [tree_candidates]
dict for {memory pins} $memory_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr { double($sum_x) / [llength $pins] / $micron }] \
    [expr { double($sum_y) / [llength $pins] / $micron }]]
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net driver slow fast
    set cost [expr { abs($slow + $::buffer_delay - $memory_target_slow) \
      + 2.0 * [distance_um $driver [lindex $pins 0]] }]
    if { $cost < $best_cost } {
      set best $candidate
      set best_cost $cost
    }
  }
  lappend ::memory_buffers [add_tree_buffer [lindex $best 0] $pins $location memory]
}
estimate_parasitics -placement

# Each buffer's input once more, with its own delay measured
foreach buffer $::memory_buffers {
  set input [$buffer findITerm A]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set load $iterm
    }
  }
  set input_arrivals [clock_arrivals $input]
  set load_arrivals [clock_arrivals $load]
  set delay_slow [expr { [dict get $load_arrivals slow] - [dict get $input_arrivals slow] }]
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net driver slow fast
    set cost [expr { abs($slow + $delay_slow - $memory_target_slow) + 2.0 * [distance_um $driver $input] }]
    if { $cost < $best_cost } {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best net driver slow fast
  if { $net ne [$input getNet] } {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
foreach buffer $::memory_buffers {
  set input [$buffer findITerm A]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set arrivals [clock_arrivals $iterm]
      puts [format "cts_repair: %s/%s on %s from %s, slow %.1f ps against %.1f, fast %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [[$input getNet] getName] \
        [dict get $arrivals slow] $memory_target_slow [dict get $arrivals fast]]
    }
  }
}

# Registers against their mean, and the slowest clock pins
dict for {corner mean} $::register_means {
  set times {}
  dict for {root values} $::groups {
    lappend times [dict get $values $corner]
  }
  puts [format "cts_repair: group means at %s from %.1f to %.1f ps, register mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [sta::get_full_name $pin]
  }
}
puts [format "cts_repair: worst register clock slew %.1f ps at %s" $worst_slew $worst_pin]

# Supplies of the added tree buffers, then their place in rows
global_connect
detailed_placement
estimate_parasitics -placement

# The gates of the bank input registers take their enables from the ports,
# so repair may size them and change their threshold voltage
unset_dont_use [get_lib_cells */ICG*]

# Setup first, then hold at both corners. Every input needs its hold fixed
# against the mean arrival at the fast corner, so hold repair may use the
# delay cells, which give three to four times the delay of a BUFx2 for the
# area. The setup margin keeps those cells off paths that the slow corner
# needs.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold

# Registers whose hold the delay cells cannot mend within the setup margin
#
# The ungated tree runs through a chain of delay buffers and scales less
# from the fast to the slow corner than the gated groups around the
# reference register, so a few ungated port registers (the bus match flops)
# sit late at the fast corner only. Each such register takes its clock from
# a nearby tree net that switches earlier, as far as its setup slack at the
# slow corner and the hold slack of the paths it launches allow, and hold
# repair runs again.
set setup_margin 0.0
if { [info exists ::env(SETUP_SLACK_MARGIN)] } {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
set hold_margin 0.0
if { [info exists ::env(HOLD_SLACK_MARGIN)] } {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
set candidates [tree_candidates]
set skewed 0
set failing {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach entry $failing {
  lassign $entry data_name hold_slack
  set data_pin [sta::find_pin $data_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $data_pin]]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    continue
  }
  set leaf [[$clock_pin getNet] getFirstOutput]
  if { $leaf eq "NULL" || ![is_tree_buffer [$leaf getInst]] } {
    continue
  }
  set need [expr { $hold_margin - $hold_slack }]
  set room [expr { [get_property $data_pin slack_max] - $setup_margin }]
  set launch_room 1e12
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set launch_room [expr { min($launch_room, [get_property [sta_pin $iterm] slack_min] - $hold_margin) }]
    }
  }
  set leaf_arrivals [clock_arrivals $leaf]
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net driver slow fast
    set shift_slow [expr { [dict get $leaf_arrivals slow] - $slow }]
    set shift_fast [expr { [dict get $leaf_arrivals fast] - $fast }]
    if { $shift_fast < 0.5 * $need || $shift_slow > $room || $shift_fast > $launch_room } {
      continue
    }
    if { $shift_fast >= $need } {
      set cost [expr { $shift_fast - $need }]
    } else {
      set cost [expr { 3.0 * ($need - $shift_fast) }]
    }
    set cost [expr { $cost + [distance_um $driver $clock_pin] }]
    if { $cost < $best_cost } {
      set best [list $net $shift_slow $shift_fast]
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    puts [format "cts_repair: %s keeps its clock, %.1f ps of hold short, setup room %.1f, launch room %.1f" \
      [$inst getName] $need $room $launch_room]
    continue
  }
  lassign $best net shift_slow shift_fast
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "cts_repair: %s clocked from %s, %.1f ps earlier at fast for %.1f of hold, %.1f at slow of %.1f" \
    [$inst getName] [$net getName] $shift_fast $need $shift_slow $room]
  incr skewed
}
if { $skewed > 0 } {
  estimate_parasitics -placement
  repair_timing_helper -hold
  set_dont_use [get_lib_cells */HB*]
  repair_timing_helper -setup
}
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures of the stage
set ::cell_report 4_cts_cells.txt
source $::env(DESIGN_DIR)/cell_report.tcl
set timing $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields { slew cap fanout } -digits 1 >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields { slew cap fanout } -digits 1 >> $timing
}
report_clock_skew -digits 1 >> $timing
puts [format "cts_repair: worst setup %.1f ps, total %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
