# Bank clocks against the top's registers, then timing repair on the built tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(DESIGN_DIR)/geometry.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
set ::delay_buffer $::env(CLOCK_DELAY_BUFFER)
set balance_corner [lindex $::env(CORNERS) 0]

# Tree wires on M5, as in the tree's own stage
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder splits a clock gate whose registers lie apart into clones,
# one for each cluster. A clone's net was left without a tree when the builder
# had passed its gate's net already (1,116 crossbar registers at 2.1 ns), so
# every gated net that still drives more registers than a cluster holds gets
# its tree here, in a session of its own: in the tree's session a second run
# of the builder stopped in its characterization (CTS-0065). Dummy loads are
# left out, since placing them crashed the builder here.
set bare_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers > $::env(CTS_CLUSTER_SIZE) } {
    lappend bare_nets [$net getName]
  }
}
if { [llength $bare_nets] > 0 } {
  puts "clock_balance: [llength $bare_nets] gated nets without a tree"
  clock_tree_synthesis -clk_nets [join $bare_nets " "] \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets
  estimate_parasitics -placement
}

# Gates to the leaves. A gate at the root of its tree is clocked by the
# tree's depth (up to 420 ps at SS) ahead of its registers, while its enable
# comes from registers that are clocked with them, so the enable lost that
# much of the cycle (-472 ps at the route store's gate). Each leaf buffer of a
# gated tree becomes a copy of the gate with the same enable, and the gate a
# clock buffer. In idle the upper tree now runs too; the leaves, with the
# registers' clock pins, still stop.
proc register_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

set ::gate_roots_moved [dict create]
set ::leaf_gates [dict create]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_GATE)]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set moved 0
set leaf_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" || [register_loads $gated] > 0 } {
    continue
  }
  set leaves {}
  set pending [list $gated]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if { $next eq "NULL" } {
        continue
      }
      if { [register_loads $next] > 0 } {
        lappend leaves $inst
      } else {
        lappend pending $next
      }
    }
  }
  if { [llength $leaves] == 0 } {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set location [$gate getLocation]
  incr moved
  odb::dbInst_destroy $gate
  set root [odb::dbInst_create $block $buffer_master clk_gate_root_$moved]
  $root setLocation {*}$location
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $gated
  dict set ::gate_roots_moved clk_gate_root_$moved 1
  foreach leaf $leaves {
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    set location [$leaf getLocation]
    odb::dbInst_destroy $leaf
    incr leaf_count
    set copy [odb::dbInst_create $block $leaf_master clk_leaf_gate_$leaf_count]
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $input
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    [$copy findITerm GCLK] connect $output
    dict set ::leaf_gates clk_leaf_gate_$leaf_count 1
  }
}
puts "clock_balance: $moved gates moved to $leaf_count leaves"
estimate_parasitics -placement

# Insertion delay of the bank's clock pin at a corner, from its timing view
proc bank_insertion { corner master pin } {
  set key "[string toupper $corner]_LIB_FILES"
  foreach file $::env($key) {
    if { [file extension $file] ne ".lib" } {
      continue
    }
    set stream [open $file r]
    set text [read $stream]
    close $stream
    if { ![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text] } {
      continue
    }
    regexp {time_unit\s*:\s*"1([pn]s)"} $text -> unit
    set start [regexp -inline -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text]
    set start [lindex $start 0 0]
    set start [string first max_clock_tree_path $text $start]
    regexp -start $start {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
      $text -> value
    return [expr { $value * ($unit eq "ps" ? 1e-12 : 1e-9) }]
  }
  error "no timing view of $master at corner $corner"
}

# Register clock pins reached from a net through tree buffers, and clock
# gates met on the way
proc tree_sinks { net } {
  set registers {}
  set gates {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if { [dict exists $::gate_roots_moved $name]
           || ([string match ICG* $master] && ![dict exists $::leaf_gates $name]) } {
        lappend gates $inst
      } elseif { [dict exists $::leaf_gates $name] } {
        set next [[$inst findITerm GCLK] getNet]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      } else {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return [list $registers $gates]
}

# Groups of registers that share a point where delay can be added: each
# column's ungated registers behind their root buffer, and each gate's
# registers behind its clock pin
set groups [dict create]
set group_of [dict create]
set bank_pins [dict create]
set gate_roots [dict create]
set banks [bank_instances]
for { set column 0 } { $column < 4 } { incr column } {
  foreach bank [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    set inst [dict get $banks $bank]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getName] eq "clk_tap$column" } {
        dict lappend bank_pins $column $iterm
      }
    }
  }
  set root [$block findInst clk_registers_buffer$column]
  if { $root ne "NULL" } {
    lassign [tree_sinks [[$root findITerm Y] getNet]] registers gates
    dict set groups registers$column [dict create column $column entry [$root findITerm A]]
    foreach name $registers {
      dict set group_of $name registers$column
    }
  }
  set root [$block findInst clk_gates_buffer$column]
  if { $root ne "NULL" } {
    dict set gate_roots $column [$root findITerm A]
    lassign [tree_sinks [[$root findITerm Y] getNet]] registers gates
    foreach gate $gates {
      set name [$gate getName]
      if { [dict exists $::gate_roots_moved $name] } {
        set pins { A Y }
      } else {
        set pins { CLK GCLK }
      }
      dict set groups $name [dict create column $column entry [$gate findITerm [lindex $pins 0]]]
      lassign [tree_sinks [[$gate findITerm [lindex $pins 1]] getNet]] gated nested
      foreach register $gated {
        dict set group_of $register $name
      }
      if { [llength $nested] > 0 } {
        puts "clock_balance: [llength $nested] gates below $name are balanced with it"
      }
    }
  }
}
set master [[[dict get $banks 0] getMaster] getName]
set pin [[[lindex [dict get $bank_pins 0] 0] getMTerm] getName]
set insertion [dict create]
foreach corner $::env(CORNERS) {
  dict set insertion $corner [bank_insertion $corner $master $pin]
}

# Mean clock arrival of each group's registers and of each column's bank
# pins, in seconds, by corner
proc measure { groups group_of bank_pins } {
  set sums [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set name [sta::get_full_name [$pin instance]]
    if { ![dict exists $group_of $name] } {
      continue
    }
    set group [dict get $group_of $name]
    dict for {corner time} $corners {
      if { ![dict exists $sums $group,$corner] } {
        dict set sums $group,$corner 0.0
      }
      dict set sums $group,$corner [expr { [dict get $sums $group,$corner] + $time }]
    }
    dict incr sums $group,count
  }
  set result [dict create]
  dict for {group properties} $groups {
    if { [dict exists $sums $group,count] } {
      foreach corner $::env(CORNERS) {
        dict set result $group $corner \
          [expr { [dict get $sums $group,$corner] / [dict get $sums $group,count] }]
      }
      dict set result $group count [dict get $sums $group,count]
    }
  }
  dict for {column iterms} $bank_pins {
    foreach corner $::env(CORNERS) {
      set total 0.0
      foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr { $total + [dict get $arrivals clk $corner] }]
      }
      dict set result bank$column $corner [expr { $total / [llength $iterms] }]
    }
  }
  return $result
}

# A chain of delay buffers ahead of one clock pin, placed beside it
proc delay_chain { iterm count } {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr { double($x) / $::micron }] [expr { double($y) / $::micron }]]
  for { set stage 0 } { $stage < $count } { incr stage } {
    incr ::delay_buffers
    insert_buffer -buffer_cell $::delay_buffer -load_pins [list $pin] -location $location \
      -buffer_name clk_delay_$::delay_buffers -net_name clk_delay_net_$::delay_buffers
  }
}

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

# Every register group is delayed to the latest of them, and every column's
# bank pins to that less the bank's insertion delay, at the slow corner, where
# the banks' registers see their clock. The taps arrive together, so the four
# columns end up alike. Delay common to a column's gates goes ahead of their
# root buffer, the rest ahead of each gate.
set ::delay_buffers 0
set stage_delay 30e-12
for { set round 1 } { $round <= 3 } { incr round } {
  set arrivals [measure $groups $group_of $bank_pins]
  set inserted $::delay_buffers
  set target 0.0
  for { set column 0 } { $column < 4 } { incr column } {
    set bank_time [dict get $arrivals bank$column $balance_corner]
    set target [expr { max($target, $bank_time + [dict get $insertion $balance_corner]) }]
  }
  dict for {group properties} $groups {
    if { [dict exists $arrivals $group] } {
      set target [expr { max($target, [dict get $arrivals $group $balance_corner]) }]
    }
  }
  for { set column 0 } { $column < 4 } { incr column } {
    set bank_time [dict get $arrivals bank$column $balance_corner]
    set column_groups {}
    dict for {group properties} $groups {
      if { [dict get $properties column] == $column && [dict exists $arrivals $group] } {
        lappend column_groups $group
      }
    }
    puts [format "clock_balance: round %d column %d bank pins %s ps, registers to %s ps, %d groups" \
      $round $column [ps $bank_time] [ps $target] [llength $column_groups]]
    set need [expr { $target - [dict get $insertion $balance_corner] - $bank_time }]
    set bank_stages [expr { int(floor($need / $stage_delay + 0.5)) }]
    if { $bank_stages > 0 } {
      foreach iterm [dict get $bank_pins $column] {
        delay_chain $iterm $bank_stages
      }
    }
    set common 1e9
    foreach group $column_groups {
      if { ![string match registers* $group] } {
        set common [expr { min($common, $target - [dict get $arrivals $group $balance_corner]) }]
      }
    }
    set common_stages 0
    if { [dict exists $gate_roots $column] && $common < 1e9 } {
      set common_stages [expr { int(floor($common / $stage_delay + 0.5)) }]
      delay_chain [dict get $gate_roots $column] $common_stages
    }
    foreach group $column_groups {
      set need [expr { $target - [dict get $arrivals $group $balance_corner] }]
      if { ![string match registers* $group] } {
        set need [expr { $need - $common_stages * $stage_delay }]
      }
      set stages [expr { int(floor($need / $stage_delay + 0.5)) }]
      if { $stages > 0 } {
        delay_chain [dict get $groups $group entry] $stages
      }
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: round $round added [expr { $::delay_buffers - $inserted }] delay buffers"
  if { $::delay_buffers == $inserted } {
    break
  }
}

# Bank pins and register groups after balancing
set arrivals [measure $groups $group_of $bank_pins]
foreach corner $::env(CORNERS) {
  for { set column 0 } { $column < 4 } { incr column } {
    set times {}
    dict for {group properties} $groups {
      if { [dict get $properties column] == $column && [dict exists $arrivals $group] } {
        lappend times [dict get $arrivals $group $corner]
      }
    }
    puts [format "clock_balance: %s column %d bank pins %s ps, registers %s to %s ps, bank insertion %s ps" \
      $corner $column [ps [dict get $arrivals bank$column $corner]] \
      [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] \
      [ps [dict get $insertion $corner]]]
  }
}
puts "clock_balance: $::delay_buffers delay buffers"

# The committed constraints again, so that port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source $::env(DESIGN_DIR)/timing_report.tcl
placed_timing_report 4_2_before_repair

orfs_write_db $::env(RESULTS_DIR)/4_2_balanced.odb

# Slew and load first, since each gate's enable now runs to all its leaf
# copies, then hold at both corners. Setup repair is left out: on the gate
# enables fed from lane*_valid it stalled at -262 ps for over 600 passes
# (half an hour) and passed no other endpoint.
repair_design_helper
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(DESIGN_DIR)/clock_report.tcl
placed_timing_report 4_2_clock_balance
report_design_area
orfs_write_db $::env(RESULTS_DIR)/4_2_clock_balance.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_clock_balance.sdc
