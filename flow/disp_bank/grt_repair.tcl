# Slew and hold once more after the global route's timing repair

# Setup repair at global route takes out buffers that repair_design put on
# high-fanout nets (scan enable, the read pipeline's selects), and left pins
# at 420 to 450 ps against the 320 ps limit. We repair slew again on the
# global route's wires, then hold, which the new buffers can shorten.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# Hold that repair left (RSZ-0064), mended with a delay cell at the input
# pin nearest the endpoint whose setup slack can take it. At the bus match
# flops the hold path comes in on the bus valid and the setup path on the
# bank bits, through two pins of one gate.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set block [ord::get_db_block]
set inserted 0
for { set round 1 } { $round <= 3 } { incr round } {
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr { $hold_margin - 0.5 }] \
      -group_path_count 50 -endpoint_path_count 1] {
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend failing [list [get_property $path slack] [lreverse $pins]]
  }
  if { [llength $failing] == 0 } {
    break
  }
  global_route -start_incremental
  set mended 0
  foreach entry $failing {
    lassign $entry slack pins
    foreach name $pins {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || [get_property $pin direction] ne "input" } {
        continue
      }
      if { [get_property $pin slack_max] < $setup_margin + 3.0 * ($hold_margin - $slack) } {
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      set net [$load getNet]
      incr inserted
      set cell [odb::dbInst_create $block $delay_cell "hold_pin_$inserted"]
      set output [odb::dbNet_create $block "hold_pin_net_$inserted"]
      $load disconnect
      $load connect $output
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      lassign [$load getAvgXY] found x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      puts [format "grt_repair: delay cell before %s, hold %.1f ps" $name $slack]
      incr mended
      break
    }
  }
  if { $mended > 0 } {
    global_connect
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $mended == 0 } {
    break
  }
}

# Figures of the stage
estimate_parasitics -global_routing
set timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing
foreach corner { slow fast } {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $timing
}
puts [format "grt_repair: worst setup %.1f ps, total %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
