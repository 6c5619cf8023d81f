# Routed abstract of the top for integration: LEF and one corner's Liberty
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional constraints against the built tree, without the clock ports'
# driving cell, which the model would otherwise count into every arc
set ::env(SIGNOFF_MODE) func
set ::env(TOP_TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics after the loads, which would otherwise be timed wrongly. The
# kit has one set of extraction rules, so every corner reads the same SPEF.
read_spef $::env(RESULTS_DIR)/6_final.spef

# The integrator adds the source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views $::env(TOP_VIEWS)
file mkdir $views
write_timing_model -scene $corner $views/disp_top_$corner.lib
file copy -force $::env(RESULTS_DIR)/6_final.spef $views/disp_top_$corner.spef
write_abstract_lef -bloat_occupied_layers $views/disp_top.lef
puts "views: $views/disp_top_$corner.lib, disp_top_$corner.spef and disp_top.lef"
