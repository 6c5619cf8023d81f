# Global-route congestion of the placed top, as a usage map over the spine
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 2_floorplan.sdc
source $::env(DESIGN_DIR)/global_route.tcl

set report $::env(REPORTS_DIR)/$::env(TOP_STAGE)_congestion.rpt
set guides $::env(OBJECTS_DIR)/$::env(TOP_STAGE)_congestion.guide
global_route -congestion_report_file $report -allow_congestion -congestion_iterations 10 -verbose
write_guides $guides

set map_file $::env(REPORTS_DIR)/$::env(TOP_STAGE)_congestion_map.txt
source $::env(DESIGN_DIR)/congestion_map.tcl
