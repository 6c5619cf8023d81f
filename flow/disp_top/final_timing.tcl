# Routed timing at each corner, with the extracted parasitics read for each

# The stock report reads the SPEF once, which left fast-corner hold a few ps
# away from sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.txt
set stream [open $report w]
close $stream
foreach corner $::env(CORNERS) {
  foreach delay { max min } {
    puts "final_timing: $corner $delay"
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields { slew cap fanout } -digits 1 >> $report
  }
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source $::env(DESIGN_DIR)/clock_report.tcl
puts "Routed timing in $report"
