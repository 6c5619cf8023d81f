# Clock tree balanced again on the global route's parasitics (sourced by
# grt_repair.tcl). The tree stage balances the register groups and the bank
# pins on placement estimates, with chains of delay buffers (clk_delay_N)
# ahead of each group, each early leaf and each column's bank pins. Routed, the
# leaves and the gated trees move apart: in run T18 the registers spread from
# 888 to 1,083 ps at SS (932 to 998 ps after the tree), and a crossbar leaf
# that launches a write bus stood 130 ps after the capturing bank's registers.
# Here every chain is lengthened or shortened by whole stages so that the
# registers below it come to the mean of all registers (the bank's registers
# count at their pin's arrival plus the bank's insertion delay), from the
# chains nearest the taps down to those at the leaves. A removed stage hands
# its loads to the net ahead of it; a new stage goes at the chain's end.
source $::env(DESIGN_DIR)/geometry.tcl
source $::env(DESIGN_DIR)/bank_clock.tcl
source /opt/signoff/sdc.tcl

set ::rebalance_block [ord::get_db_block]
set ::rebalance_corner [lindex $::env(CORNERS) 0]
set ::rebalance_stage 25e-12
set ::rebalance_tolerance 15e-12
set ::rebalance_added 0
set ::rebalance_done [dict create]

proc rebalance_is_chain { inst } {
  return [regexp {^clk_(delay|rebalance)_\d+$} [$inst getName]]
}

# The instances from a clock pin up to the clock port, nearest first
proc rebalance_path_up { iterm } {
  set path {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      break
    }
    lappend path $inst
  }
  return $path
}

# Chains on a path, nearest the port first; each a list of its stages from the
# top down
proc rebalance_chains { path } {
  set chains {}
  set run {}
  foreach inst [lreverse $path] {
    if { [rebalance_is_chain $inst] } {
      lappend run $inst
    } elseif { [llength $run] > 0 } {
      lappend chains $run
      set run {}
    }
  }
  if { [llength $run] > 0 } {
    lappend chains $run
  }
  return $chains
}

# Sinks at the slow corner: each register's clock pin and each bank's clock
# pin (at its arrival plus the insertion delay), with its chains
proc rebalance_sinks { insertion } {
  set sinks {}
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $latencies {
    lappend sinks [list [sta::sta_to_db_pin $pin] [dict get $corners $::rebalance_corner]]
  }
  dict for {bank inst} [bank_instances] {
    set iterm [$inst findITerm clk]
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend sinks [list $iterm [expr { [dict get $arrivals clk $::rebalance_corner] + $insertion }]]
  }
  return $sinks
}

proc rebalance_mean { sinks } {
  set total 0.0
  foreach sink $sinks {
    set total [expr { $total + [lindex $sink 1] }]
  }
  return [expr { $total / [llength $sinks] }]
}

# One stage out of a chain: the loads of its last stage go to the net ahead
proc rebalance_remove { stage } {
  set block $::rebalance_block
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] eq $stage } {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    error "clock_rebalance: [$stage getName] drives a port"
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# One round: for each sink the topmost chain above it that no earlier round
# has moved, each chain moved by the mean offset of the sinks below it. The edits are chosen on the timer
# before the incremental route starts, since parasitics cannot be estimated
# inside it (EST-0005).
proc rebalance_plan { round insertion } {
  set sinks [rebalance_sinks $insertion]
  set mean [rebalance_mean $sinks]
  set below [dict create]
  set members [dict create]
  foreach sink $sinks {
    lassign $sink iterm time
    # The topmost chain not yet moved, known by its first stage, which
    # stays unless the whole chain goes
    set chain {}
    foreach candidate [rebalance_chains [rebalance_path_up $iterm]] {
      if { ![dict exists $::rebalance_done [[lindex $candidate 0] getName]] } {
        set chain $candidate
        break
      }
    }
    if { [llength $chain] == 0 } {
      continue
    }
    set key [[lindex $chain 0] getName]
    dict lappend below $key $time
    dict set members $key $chain
  }
  set edits {}
  dict for {key times} $below {
    dict set ::rebalance_done $key 1
    set offset [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }]
    if { abs($offset) < $::rebalance_tolerance } {
      continue
    }
    set stages [expr { int(floor(abs($offset) / $::rebalance_stage + 0.5)) }]
    if { $stages == 0 } {
      continue
    }
    lappend edits [list [dict get $members $key] [expr { $offset > 0 ? -$stages : $stages }]]
  }
  set ::rebalance_chains [dict size $below]
  puts [format "clock_rebalance: round %d, mean %.1f ps, %d chains, %d to move" \
    $round [expr { $mean * 1e12 }] [dict size $below] [llength $edits]]
  return $edits
}

# The planned edits. Returns the stages moved.
proc rebalance_apply { edits } {
  set removed 0
  set added 0
  foreach edit $edits {
    lassign $edit chain stages
    if { $stages < 0 } {
      set count [expr { min(-$stages, [llength $chain]) }]
      foreach stage [lrange [lreverse $chain] 0 [expr { $count - 1 }]] {
        rebalance_remove $stage
      }
      incr removed $count
    } else {
      # New stages after the chain's last one, ahead of all its loads, made
      # in the database: the resizer's insert_buffer cannot estimate
      # parasitics inside the incremental route
      set last [lindex $chain end]
      lassign [[$last findITerm Y] getAvgXY] found x y
      set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set output [[$last findITerm Y] getNet]
        incr ::rebalance_added
        set inst [odb::dbInst_create $::rebalance_block $master clk_rebalance_$::rebalance_added]
        set net [odb::dbNet_create $::rebalance_block clk_rebalance_net_$::rebalance_added]
        $net setSigType CLOCK
        foreach iterm [$output getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm disconnect
            $iterm connect $net
          }
        }
        [$inst findITerm A] connect $output
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set last $inst
      }
      incr added $stages
    }
  }
  puts "clock_rebalance: $removed stages removed, $added added"
  return [expr { $removed + $added }]
}

proc rebalance_report { label insertion } {
  set sinks [rebalance_sinks $insertion]
  set times {}
  foreach sink $sinks {
    lappend times [lindex $sink 1]
  }
  set mean [rebalance_mean $sinks]
  set sorted [lsort -real $times]
  set count [llength $sorted]
  puts [format "clock_rebalance: %s: %d sinks at %s, mean %.1f ps, from %.1f to %.1f ps, 2%% to 98%%: %.1f to %.1f ps" \
    $label $count $::rebalance_corner [expr { $mean * 1e12 }] [expr { [lindex $sorted 0] * 1e12 }] \
    [expr { [lindex $sorted end] * 1e12 }] [expr { [lindex $sorted [expr { $count / 50 }]] * 1e12 }] \
    [expr { [lindex $sorted [expr { $count - 1 - $count / 50 }]] * 1e12 }]]
}

set ::micron [$::rebalance_block getDbUnitsPerMicron]
set banks [bank_instances]
set bank_master [[[dict get $banks 0] getMaster] getName]
set insertion [bank_insertion $::rebalance_corner $bank_master clk]
rebalance_report "before" $insertion
for { set round 1 } { $round <= 4 } { incr round } {
  set edits [rebalance_plan $round $insertion]
  if { $::rebalance_chains == 0 } {
    break
  }
  if { [llength $edits] == 0 } {
    continue
  }
  global_route -start_incremental
  rebalance_apply $edits
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  rebalance_report "after round $round" $insertion
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
