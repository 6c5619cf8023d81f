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

# Long leaves in two. The lane entries' registers stand in a column along
# the west edge by their pins, and the tree builder's clusters there ran 100
# um end to end: the leaf buffer took 126 ps at SS and its registers stood
# 100 ps after the mean (run T11), where port registers may stand 44 ps from
# it. A leaf whose registers span more than CLOCK_LEAF_SPAN is cut across
# its long side at the median register; each half gets a buffer at its own
# centre, both driven from the leaf's input, so both keep its depth.
proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  return $sinks
}

proc place_at { inst x y } {
  $inst setLocation [expr { round($x / 54.0) * 54 }] [expr { round($y / 270.0) * 270 }]
  $inst setPlacementStatus PLACED
}

set span_limit [expr { $::env(CLOCK_LEAF_SPAN) * $::micron }]
set long_leaves 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(CTS_BUF_LIST) } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  set sinks [leaf_sinks $output]
  if { [llength $sinks] < 8 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $span_limit } {
    continue
  }
  set axis [expr { $width > $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set near [lrange $sorted 0 [expr { $half - 1 }]]
  set far [lrange $sorted $half end]
  incr long_leaves
  set buffer [odb::dbInst_create $block [$inst getMaster] clk_leaf_half_$long_leaves]
  set net [odb::dbNet_create $block clk_leaf_half_net_$long_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  foreach part [list $near $far] target [list $inst $buffer] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $part {
      set sum_x [expr { $sum_x + [lindex $sink 0] }]
      set sum_y [expr { $sum_y + [lindex $sink 1] }]
    }
    place_at $target [expr { $sum_x / [llength $part] }] [expr { $sum_y / [llength $part] }]
  }
}
puts "clock_balance: $long_leaves leaves longer than $::env(CLOCK_LEAF_SPAN) um cut in two"
estimate_parasitics -placement

# Gates to the leaves. A gate at the root of its tree is clocked by the
# tree's depth (up to 420 ps at SS) ahead of its registers, while its enable
# comes from registers that are clocked with them, so the enable lost that
# much of the cycle (-472 ps at the route store's gate, run T8). Each leaf
# buffer of a gated tree now drives a copy of the gate, with the same enable,
# and the copy drives the leaf's registers; the gate itself becomes a clock
# buffer. A copy is then clocked only its own delay ahead of its registers,
# and its clock comes from the buffer beside it with a sharp edge. With the
# copies ahead of the leaf buffers instead (run T11) the enables lost the leaf
# stage as well, and the copies' setup time rose to 103 ps on slow clock
# edges: the gate enables fed from logic failed by up to 415 ps. In idle the
# upper tree and the leaf buffers run; the copies' outputs and the
# registers' clock pins stop.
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

# Copies of the gates that clock_trunk.tcl bypassed. Their registers hang
# on the register tree's leaves; on each leaf net, the registers of one gate
# get a copy of it between the leaf and them, with the gate's enable and test
# enable, placed at their centre. The gates themselves then go.
set copy_groups [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_gate]
  if { $property eq "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] eq "NULL" } {
    error "clock_balance: [$inst getName] of gate [$property getValue] has no clock"
  }
  dict lappend copy_groups [list [[$clock_pin getNet] getName] [$property getValue]] $clock_pin
}
set copies 0
set templates [dict create]
dict for {key pins} $copy_groups {
  lassign $key leaf_name gate_name
  set gate [$block findInst $gate_name]
  if { $gate eq "NULL" } {
    error "clock_balance: no gate $gate_name for the registers on $leaf_name"
  }
  dict set templates $gate_name 1
  incr copies
  set copy [odb::dbInst_create $block $leaf_master clk_leaf_copy_$copies]
  set gated_leaf [odb::dbNet_create $block clk_leaf_copied_$copies]
  $gated_leaf setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    $pin disconnect
    $pin connect $gated_leaf
  }
  $copy setLocation [expr { round($sum_x / [llength $pins]) }] [expr { round($sum_y / [llength $pins]) }]
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect [$block findNet $leaf_name]
  foreach pin { ENA SE } {
    set net [[$gate findITerm $pin] getNet]
    if { $net eq "NULL" } {
      error "clock_balance: gate $gate_name has no $pin"
    }
    [$copy findITerm $pin] connect $net
  }
  [$copy findITerm GCLK] connect $gated_leaf
  dict set ::leaf_gates clk_leaf_copy_$copies 1
}
dict for {gate_name flag} $templates {
  set gate [$block findInst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if { $gated ne "NULL" && [llength [$gated getITerms]] == 0 && [llength [$gated getBTerms]] == 0 } {
    odb::dbNet_destroy $gated
  }
}
puts "clock_balance: [dict size $templates] bypassed gates copied to $copies leaf groups"

# Ungated registers on a leaf that also drives gate copies go behind a
# buffer of their own. Beside a copy they would stand its delay early (54
# to 69 ps at SS), outside the port registers' window, and the leaf
# balancing below, which delays a whole leaf, could not part them. With the
# buffer each kind is a leaf of its own and is balanced as one.
set mixed_master [[ord::get_db] findMaster $::env(CLOCK_MIXED_LEAF_BUFFER)]
set leaf_nets [dict create]
foreach name [dict keys $::leaf_gates] {
  if { [string match clk_leaf_copy_* $name] } {
    dict set leaf_nets [[[$block findInst $name] findITerm CLK] getNet] 1
  }
}
set split 0
dict for {net flag} $leaf_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal]
         && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  incr split
  set buffer [odb::dbInst_create $block $mixed_master clk_leaf_ungated_$split]
  set output [odb::dbNet_create $block clk_leaf_ungated_net_$split]
  $output setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation [expr { round($sum_x / [llength $pins]) }] [expr { round($sum_y / [llength $pins]) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}
puts "clock_balance: $split mixed leaves, their ungated registers behind a buffer"
# The tree builder clones a gate with many registers (clone_N_NAME), and in
# run T16 it left some clones' clock pins unconnected: such a clone takes the
# clock of the gate it was cloned from
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL" } {
    continue
  }
  if { ![regexp {^clone_\d+_(.*)$} [$inst getName] -> original] } {
    error "clock_balance: clock gate [$inst getName] has no clock"
  }
  set source [$block findInst $original]
  if { $source eq "NULL" || [[$source findITerm CLK] getNet] eq "NULL" } {
    error "clock_balance: no clock for [$inst getName] from $original"
  }
  [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
  puts "clock_balance: [$inst getName] takes the clock of $original"
}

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
      }
      lappend pending $next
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
    set output [[$leaf findITerm Y] getNet]
    set location [$leaf getLocation]
    incr leaf_count
    set copy [odb::dbInst_create $block $leaf_master clk_leaf_gate_$leaf_count]
    set gated_leaf [odb::dbNet_create $block clk_leaf_gated_$leaf_count]
    $gated_leaf setSigType CLOCK
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal]
           && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        $iterm disconnect
        $iterm connect $gated_leaf
      }
    }
    [$copy findITerm CLK] connect $output
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    [$copy findITerm GCLK] connect $gated_leaf
    dict set ::leaf_gates clk_leaf_gate_$leaf_count 1
  }
}
puts "clock_balance: $moved gates moved to $leaf_count leaves"
estimate_parasitics -placement

# Enable trees. Each enable now reaches every copy of its gate, up to 182 of
# them across a unit (the read control's collect gate in run T13), and the
# slew repair that follows strung its buffers in a chain 16 deep: 1,100 ps
# from the enable's logic to the last copy on the global route's parasitics,
# against 574 ps left in the cycle. The copies of an enable are split at the
# median across their longer side until each group holds at most
# CLOCK_ENABLE_FANOUT; each group gets a buffer at its centre, and the
# buffers are grouped the same way, level by level, up to the enable's net.
proc split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc enable_tree { net master limit { pin ENA } } {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin
         && ($pin eq "ENA" || [dict exists $::leaf_gates [[$iterm getInst] getName]]) } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set levels 0
  while { [llength $sinks] > $limit } {
    incr levels
    set next {}
    foreach group [split_groups $sinks $limit] {
      incr ::enable_buffers
      set buffer [odb::dbInst_create $block $master clk_enable_buffer_$::enable_buffers]
      set output [odb::dbNet_create $block clk_enable_net_$::enable_buffers]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        lassign $sink x y iterm
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        if { [$iterm getNet] ne "NULL" } {
          $iterm disconnect
        }
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      place_at $buffer $x $y
      lappend next [list [expr { round($x) }] [expr { round($y) }] [$buffer findITerm A]]
    }
    set sinks $next
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if { [$iterm getNet] eq "NULL" } {
      $iterm connect $net
    }
  }
  return $levels
}

set ::enable_buffers 0
set enable_master [[ord::get_db] findMaster $::env(CLOCK_ENABLE_BUFFER)]
set enable_nets [dict create]
dict for {name flag} $::leaf_gates {
  set net [[[$block findInst $name] findITerm ENA] getNet]
  if { $net ne "NULL" } {
    dict set enable_nets [$net getName] 1
  }
}
set deepest 0
dict for {name flag} $enable_nets {
  set levels [enable_tree [$block findNet $name] $enable_master $::env(CLOCK_ENABLE_FANOUT)]
  set deepest [expr { max($deepest, $levels) }]
}
puts "clock_balance: [dict size $enable_nets] enables, $::enable_buffers enable tree buffers, up to $deepest levels"

# The gate copies' test enables. Each copy takes its original's SE net, which
# is scan_en or a buffer of it; in run T12 about 900 copies hung on it
# unbuffered (1.208 ns of slew at SS), and repair after the tree left that
# net alone. Their SE pins get trees of their own, built as the enables' are.
set se_nets [dict create]
dict for {name flag} $::leaf_gates {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set se_nets [$net getName] 1
  }
}
set first_buffer $::enable_buffers
set deepest 0
dict for {name flag} $se_nets {
  set levels [enable_tree [$block findNet $name] $enable_master $::env(CLOCK_ENABLE_FANOUT) SE]
  set deepest [expr { max($deepest, $levels) }]
}
puts "clock_balance: [dict size $se_nets] test enable nets, [expr { $::enable_buffers - $first_buffer }] test enable tree buffers, up to $deepest levels"
estimate_parasitics -placement

source $::env(DESIGN_DIR)/bank_clock.tcl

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

# Groups of registers that share a point where delay can be added, found
# from each column's tap down, so that copies of tree buffers that repair
# made on the way are followed too. Every clock gate below the tap is a group
# of its own, entered at its clock pin. Registers reached through buffers
# alone are a group for each topmost buffer whose subtree holds no gate,
# entered at that buffer's input (the column's register root as built).
proc is_gate { inst } {
  set name [$inst getName]
  if { [dict exists $::gate_roots_moved $name] } {
    return 1
  }
  return [expr { [string match ICG* [[$inst getMaster] getName]] && ![dict exists $::leaf_gates $name] }]
}

proc is_tree_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc holds_gate { net } {
  set name [$net getName]
  if { [dict exists $::holds_gate_cache $name] } {
    return [dict get $::holds_gate_cache $name]
  }
  set found 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_gate $inst] } {
      set found 1
    } elseif { [is_tree_buffer $inst] } {
      set next [[$inst findITerm Y] getNet]
      if { $next ne "NULL" && [holds_gate $next] } {
        set found 1
      }
    }
  }
  dict set ::holds_gate_cache $name $found
  return $found
}

proc gate_group { gate column } {
  set name [$gate getName]
  if { [dict exists $::gate_roots_moved $name] } {
    set pins { A Y }
  } else {
    set pins { CLK GCLK }
  }
  dict set ::groups $name [dict create column $column entry [$gate findITerm [lindex $pins 0]]]
  lassign [tree_sinks [[$gate findITerm [lindex $pins 1]] getNet]] gated nested
  foreach register $gated {
    dict set ::group_of $register $name
  }
  foreach inner $nested {
    puts "clock_balance: [$inner getName] below $name is balanced with it"
  }
}

proc column_walk { net column } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [is_gate $inst] } {
      gate_group $inst $column
    } elseif { [is_tree_buffer $inst] } {
      set next [[$inst findITerm Y] getNet]
      if { $next eq "NULL" } {
        continue
      }
      if { [holds_gate $next] } {
        column_walk $next $column
      } else {
        set name branch_[$inst getName]
        dict set ::groups $name [dict create column $column entry $iterm]
        lassign [tree_sinks $next] registers gates
        foreach register $registers {
          dict set ::group_of $register $name
        }
      }
    } else {
      # A register on a net that also leads to gates: delayed at its own pin
      set name pin_[$inst getName]
      dict set ::groups $name [dict create column $column entry $iterm]
      dict set ::group_of [string map {\\ {}} [$inst getName]] $name
    }
  }
}

set ::groups [dict create]
set ::group_of [dict create]
set ::holds_gate_cache [dict create]
set bank_pins [dict create]
set banks [bank_instances]
for { set column 0 } { $column < 4 } { incr column } {
  # A bank's clock pin may hang below a long-wire buffer that the tree's
  # repair put on the tap net, so it is found by name, not by its net
  set tap [$block findNet clk_tap$column]
  foreach bank [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    dict lappend bank_pins $column [[dict get $banks $bank] findITerm clk]
  }
  column_walk $tap $column
}
set groups $::groups
set group_of $::group_of
puts "clock_balance: [dict size $groups] groups, [dict size $group_of] registers"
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
# columns end up alike. Each group's delay goes ahead of its entry.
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
    foreach group $column_groups {
      set need [expr { $target - [dict get $arrivals $group $balance_corner] }]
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

# Early leaves to the mean. With the groups' means matched, a group's leaves
# still spread, at SS from 72 ps before the mean to 43 ps after it (run
# T11). A leaf whose registers are early by more than the tolerance gets
# delay buffers ahead of it, where they delay no other leaf: delay put ahead
# of a buffer that also drove further leaves made those later too (the latest
# leaf went from 53 to 106 ps after the mean). Late leaves are left as they
# are: splitting each
# into two buffers driven from the leaf's own input, three rounds of it, made
# them later (to 202 ps after the mean), since the new buffers loaded the
# nets above them.
set ::leaf_tolerance 15e-12
proc loads_of { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc leaf_arrivals { corner } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaves [dict create]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    set time [dict get $corners $corner]
    set total [expr { $total + $time }]
    incr count
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      continue
    }
    # A gated leaf is delayed at its copy of the gate, which drives only its
    # registers. An ungated leaf is delayed at its buffer, unless that also
    # drives further tree buffers, whose registers would move with it.
    set name [$driver getName]
    if { [dict exists $::leaf_gates $name] } {
      set point CLK
    } elseif { [regexp {^BUF} [[$driver getMaster] getName]] && [register_loads $net] == [loads_of $net] } {
      set point A
    } else {
      continue
    }
    if { ![dict exists $leaves $name] } {
      dict set leaves $name [list 0.0 0 $point]
    }
    lassign [dict get $leaves $name] sum registers
    dict set leaves $name [list [expr { $sum + $time }] [expr { $registers + 1 }] $point]
  }
  return [list [expr { $total / $count }] $leaves]
}

proc report_leaves { label } {
  foreach corner $::env(CORNERS) {
    lassign [leaf_arrivals $corner] mean leaves
    set low 1.0
    set high -1.0
    dict for {name entry} $leaves {
      lassign $entry sum registers
      set time [expr { $sum / $registers }]
      set low [expr { min($low, $time) }]
      set high [expr { max($high, $time) }]
    }
    puts [format "clock_balance: %s %s mean %s ps, %d leaves from %s to %s ps" $label $corner \
      [ps $mean] [dict size $leaves] [ps $low] [ps $high]]
  }
}

set leaf_delays_before $::delay_buffers
report_leaves "leaves before"
for { set round 1 } { $round <= 2 } { incr round } {
  lassign [leaf_arrivals $balance_corner] mean leaves
  set early_leaves {}
  dict for {name entry} $leaves {
    lassign $entry sum registers point
    set time [expr { $sum / $registers }]
    if { $time < $mean - $::leaf_tolerance } {
      lappend early_leaves [list $name $point [expr { int(floor(($mean - $time) / $stage_delay + 0.5)) }]]
    }
  }
  set early 0
  foreach entry $early_leaves {
    lassign $entry name point stages
    if { $stages > 0 } {
      delay_chain [[$block findInst $name] findITerm $point] $stages
      incr early
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: leaf round $round, mean [ps $mean] ps, $early early leaves delayed"
  if { $early == 0 } {
    break
  }
}
report_leaves "leaves after"
puts "clock_balance: [expr { $::delay_buffers - $leaf_delays_before }] leaf delay buffers"

# Scan chains in clock order. Stitched by location before the tree, a chain
# stepped between leaf nets at almost every flop, and each step across two
# leaves was a hold path with their skew (8,203 hold misses, mostly scan
# inputs, in run T10). Each chain keeps its flops, its ends and its length;
# the flops of one leaf net now follow each other, leaf nets in the order in
# which the chain first met them.
proc scan_next_pin { net visited } {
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
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "SI" && ![dict exists $visited [$inst getName]] } {
        return $iterm
      }
      if { [string match scan_chain*_out_buffer_gate [$inst getName]] && $pin eq "A" } {
        return $iterm
      }
      if { [regexp {^BUF} $master] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      }
    }
  }
  return ""
}

# A buffer left without loads, and the buffers ahead of it left so in turn
proc scan_drop_idle_buffers { net } {
  while { $net ne "NULL" } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
         || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set scan_report [open $::env(REPORTS_DIR)/scan_chains_clock_order.txt w]
set chain_index 0
set steps_before 0
set steps_after 0
while { [set head [$block findNet scan_chain${chain_index}_head]] ne "NULL" } {
  set flops {}
  set visited [dict create]
  set net $head
  while { 1 } {
    set iterm [scan_next_pin $net $visited]
    if { $iterm eq "" } {
      error "clock_balance: chain $chain_index ends without its output gate"
    }
    set inst [$iterm getInst]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      set out_pin $iterm
      break
    }
    lappend flops $inst
    dict set visited [$inst getName] 1
    set net [[$inst findITerm QN] getNet]
  }
  set order {}
  set leaves [dict create]
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr steps_before
    }
    set previous $leaf
    if { ![dict exists $leaves $leaf] } {
      lappend order $leaf
    }
    dict lappend leaves $leaf $flop
  }
  set ordered {}
  foreach leaf $order {
    lappend ordered {*}[dict get $leaves $leaf]
  }
  incr steps_after [expr { [llength $order] - 1 }]
  set old_nets {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  lappend old_nets [$out_pin getNet]
  $out_pin disconnect
  set net $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_pin connect $net
  foreach name [lsort -unique [lmap old $old_nets { $old getName }]] {
    set old [$block findNet $name]
    if { $old ne "NULL" } {
      scan_drop_idle_buffers $old
    }
  }
  puts $scan_report "chain $chain_index length [llength $ordered] leaf nets [llength $order]"
  foreach flop $ordered {
    puts $scan_report "  [$flop getName]"
  }
  incr chain_index
}
close $scan_report
puts "clock_balance: $chain_index chains in clock order, leaf steps $steps_before before, $steps_after after"
estimate_parasitics -placement

# The committed constraints again, so that port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source $::env(DESIGN_DIR)/timing_report.tcl
placed_timing_report 4_2_before_repair
source $::env(DESIGN_DIR)/clock_report.tcl

orfs_write_db $::env(RESULTS_DIR)/4_2_balanced.odb

