# Core clock trunk from the west pin to one tap per column
source $::env(DESIGN_DIR)/geometry.tcl

# Tree wires are estimated on M5, where the trunk and tree are routed. The
# platform's default clock wire resistance is more than twice that of M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set repeater_spacing 100.0
set ::clock_buffer $::env(CTS_BUF_LIST)

# Column centres from the placed banks, spine centre line between the rows
set banks [bank_instances]
set columns {}
for { set column 0 } { $column < 4 } { incr column } {
  set box [[dict get $banks [expr { 2 * $column }]] getBBox]
  lappend columns [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
}
set south [[dict get $banks 0] getBBox]
set north [[dict get $banks 1] getBBox]
set centre_y [expr { ([$south yMax] + [$north yMin]) / 2.0 / $micron }]
set centre_x [expr { ([lindex $columns 1] + [lindex $columns 2]) / 2.0 }]
set west_branch_x [expr { ([lindex $columns 0] + [lindex $columns 1]) / 2.0 }]
set east_branch_x [expr { ([lindex $columns 2] + [lindex $columns 3]) / 2.0 }]

# A trunk buffer on the site grid at a point in microns
proc trunk_buffer { name x y input output } {
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set site_x [expr { round($x / 0.054) * 54 }]
  set row_y [expr { round($y / 0.270) * 270 }]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc trunk_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Sinks leave the port's net before the trunk takes it over
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# Trunk from the west pin to the centre, repeated along the spine
set pin_box [[$block findBTerm clk] getBBox]
set x [expr { [$pin_box xMax] / double($micron) + 2.0 }]
set net $port_net
set stage 0
while { $x < $centre_x - $repeater_spacing / 2 } {
  set next [trunk_net clk_trunk$stage]
  trunk_buffer clk_trunk_buffer$stage $x $centre_y $net $next
  set net $next
  set x [expr { $x + $repeater_spacing }]
  incr stage
}
set centre_net [trunk_net clk_centre]
trunk_buffer clk_centre_buffer $centre_x $centre_y $net $centre_net

# From the centre, two equal branches, then one tap a column
set west_net [trunk_net clk_branch_west]
set east_net [trunk_net clk_branch_east]
trunk_buffer clk_branch_west_buffer $west_branch_x $centre_y $centre_net $west_net
trunk_buffer clk_branch_east_buffer $east_branch_x $centre_y $centre_net $east_net
set tap_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set tap [trunk_net clk_tap$column]
  set branch [expr { $column < 2 ? $west_net : $east_net }]
  trunk_buffer clk_tap_buffer$column [lindex $columns $column] $centre_y $branch $tap
  lappend tap_nets $tap
}

# Each tap drives its column's two bank clock pins directly. The column's
# clock gates and its ungated registers hang on two root buffers beside the
# tap, each the root of a tree of its own, so that clock_balance.tcl can
# delay either side after the tree is built. The bank pins stay off the tree
# builder's nets: it would give them a macro tree and match the registers to
# their view's insertion delay with a chain of its own delay buffers.
set column_step [expr { [lindex $columns 1] - [lindex $columns 0] }]
# The spine's centre (lane buffers, rank unit, crossbar) lies on the border
# of columns 1 and 2. Split between their trees, the rank unit's paths to the
# crossbar had only the centre buffer in common, and OCV on about 550 ps of
# tree on each side cost 100 ps (trial T22 after the tree). Every register
# within CLOCK_CENTRE_REACH um of the centre hangs on column 1's tree, and so
# does every register of the units that close the rank loop, wherever the
# placer put them (in T23 the rank unit's reload flags stood outside
# that reach and were still on column 2's tree); the banks keep their own
# columns.
proc sink_column { inst micron columns column_step centre_x } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^(u_rank|u_half_control|u_crossbar|g_lane\[[01]\]\.u_lane)\.} $name] } {
    return 1
  }
  if { ![[$inst getMaster] isBlock] && abs($x - $centre_x) < $::env(CLOCK_CENTRE_REACH) } {
    return 1
  }
  set column [expr { int(floor(($x - [lindex $columns 0]) / $column_step + 0.5)) }]
  return [expr { max(0, min(3, $column)) }]
}

# Gated registers join the column's register tree. A gate at the root of a
# tree of its own made that tree as deep again as the register tree, and the
# balance then delayed every other group to the latest gated one with BUFx2
# chains (about 450 ps at SS in run T21), which OCV charged on every path
# between groups. Each register keeps its gate's name as a property, and
# clock_balance.tcl puts a copy of the gate at each leaf of the built tree.
# A gate whose loads are not all registers keeps its own tree.
set bypassed 0
set gated_sinks {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    lappend gated_sinks $iterm
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  set plain 1
  if { $gated ne "NULL" } {
    foreach load [$gated getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [regexp {^(BUF|INV|HB|ICG)} [[[$load getInst] getMaster] getName]] } {
        set plain 0
      }
      lappend loads $load
    }
  }
  if { !$plain || [llength $loads] == 0 } {
    lappend gated_sinks $iterm
    continue
  }
  foreach load $loads {
    odb::dbStringProperty_create [$load getInst] clock_gate [$gate getName]
    $load disconnect
    lappend gated_sinks $load
  }
  incr bypassed
}
set sinks $gated_sinks
puts "clock_trunk: $bypassed clock gates bypassed, their registers join the register trees"

set column_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set column [sink_column $inst $micron $columns $column_step $centre_x]
  if { [[$inst getMaster] isBlock] } {
    set kind banks
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    set kind gates
  } else {
    set kind registers
  }
  dict lappend column_sinks $column,$kind $iterm
}

set tree_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set tap [lindex $tap_nets $column]
  set tap_x [lindex $columns $column]
  if { [dict exists $column_sinks $column,banks] } {
    foreach iterm [dict get $column_sinks $column,banks] {
      $iterm connect $tap
    }
  }
  foreach kind { gates registers } offset { -3.0 3.0 } {
    if { ![dict exists $column_sinks $column,$kind] } {
      continue
    }
    set root [trunk_net clk_${kind}$column]
    trunk_buffer clk_${kind}_buffer$column [expr { $tap_x + $offset }] $centre_y $tap $root
    foreach iterm [dict get $column_sinks $column,$kind] {
      $iterm connect $root
    }
    lappend tree_nets [$root getName]
  }
}

# Every gated net below them that still has loads, and the register port's
# clock, get a tree too. A gated net left off this list would get no tree.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated ne "NULL" && [llength [$gated getITerms]] > 1 } {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]

# The tree builder splits the net list at spaces and matches escaped names as
# they stand, so the list goes to it as one plain string
set ::env(CTS_ARGS) [list \
  -clk_nets [join $tree_nets " "] \
  -buf_list $::clock_buffer \
  -root_buf $::clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]
if { [info exists ::env(CLOCK_TREE_BUF_DISTANCE)] && $::env(CLOCK_TREE_BUF_DISTANCE) > 0 } {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CLOCK_TREE_BUF_DISTANCE)
}
puts "clock_trunk: $stage repeaters, [llength $sinks] sinks on four taps,\
  [llength $tree_nets] nets for the tree builder"
