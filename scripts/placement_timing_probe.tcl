# Setup and hold of a top database with placement parasitics on every net, for comparing ECO edits
# Run inside the flow: make -C $FLOW_HOME DESIGN_CONFIG=.../flow/disp_top/config.mk WORK_HOME=... \
#   FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=.../placement_timing_probe.tcl PROBE_ODB=... PROBE_OUT=...
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
puts "probe: failing setup endpoints (up to 2000): $failing"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(PROBE_OUT).paths
