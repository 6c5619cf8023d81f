# Driver upsizing on the global route's parasitics (GRT_RESIZE_SLEW in ps, 0
# turns it off). Repair buffers sized on placement estimates drive the routed
# buses: in run T18 a BUFx2 drove 30 fF of a write bus with 268 ps of delay.
# Each such buffer whose worst load slew passes the limit steps up the ladder,
# two steps past twice the limit. On T18 it took 8,873 drivers and TNS from
# -1,104 to -886 ns (trial T18-vs).
proc load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" || $pin eq "NULL" } {
      continue
    }
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}

if { ![info exists ::env(GRT_RESIZE_SLEW)] } {
  set ::env(GRT_RESIZE_SLEW) 120
}
if { $::env(GRT_RESIZE_SLEW) > 0 } {
  set ladder { BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f }
  set block [ord::get_db_block]
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # Drivers are chosen first, since the incremental route has no parasitics
  set changes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(place|wire|fanout|max_length|split|rebuffer|load_slew)\d+$} $name] } {
      continue
    }
    if { ![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt] } {
      continue
    }
    set step [lsearch $ladder $size]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set slew [load_slew $net]
    if { $slew > $::env(GRT_RESIZE_SLEW) } {
      set steps [expr { $slew > 2 * $::env(GRT_RESIZE_SLEW) ? 2 : 1 }]
      set target [lindex $ladder [expr { min($step + $steps, [llength $ladder] - 1) }]]
      lappend changes [list $name ${target}_ASAP7_75t_$vt]
    }
  }

  global_route -start_incremental
  foreach change $changes {
    replace_cell {*}$change
  }
  puts "grt_repair: [llength $changes] drivers upsized"
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# The clock tree balanced again on the global route's parasitics
# (clock_rebalance.tcl; GRT_CLOCK_REBALANCE = 0 turns it off)
if { ![info exists ::env(GRT_CLOCK_REBALANCE)] } {
  set ::env(GRT_CLOCK_REBALANCE) 1
}
if { $::env(GRT_CLOCK_REBALANCE) } {
  source $::env(DESIGN_DIR)/clock_rebalance.tcl
}

# Setup repair on the global route's parasitics follows in a session of its
# own (grt_setup_repair.tcl)
