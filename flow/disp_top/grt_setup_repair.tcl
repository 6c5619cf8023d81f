# Setup and hold repair on the global route's parasitics, in a session of its own
# after the global-route stage. In the stage's own session, after the clock
# rebalance had edited the database, repair_timing stopped at its first move
# with EST-0104 (inconsistent parasitics state), inside and outside an
# incremental route; on the stage's database read afresh it runs.
#
# The repair works on the worst path, pass after pass (GRT_REPAIR_PASSES a
# round, 0 for none), with clock reconvergence pessimism removal off while it
# runs. With the removal on, one pass over the worst endpoint of T20 took 134
# s after the tree, against 14 s without it for the same moves, since every
# move's timing update searched the common clock paths again; repair over the
# worst tenth of the failing endpoints took about eight seconds a move
# (trial T17-vr). Without the removal a path is judged up to its common
# part's derating (about 30 ps) worse, so repair does a little more than
# needed. Hold is left to the removal: without it 29,270 endpoints failed
# hold after the tree, against 3,555 with it.
#
# Each round ends with the moved cells legalized, their nets routed again
# incrementally and the parasitics taken from the new route (GRT_REPAIR_ROUNDS
# rounds). On T20's global route, rounds of 200 passes (under a minute each,
# three minutes with the route) took the worst slack from -377.4 to -283.0,
# -242.9 and -237.5 ps, TNS from -829 to -673, -605 and -577 ns, and left hold
# at -137.2 ps (trials T20-gr and T20-g3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# The stage's layer adjustments and its incremental route's arguments
source $::env(DESIGN_DIR)/global_route.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# The tree stays as built while repair runs (clock_freeze.tcl)
source $::env(DESIGN_DIR)/clock_freeze.tcl
clock_freeze 1

if { ![info exists ::env(GRT_REPAIR_PASSES)] } {
  set ::env(GRT_REPAIR_PASSES) 200
}
if { ![info exists ::env(GRT_REPAIR_ROUNDS)] } {
  set ::env(GRT_REPAIR_ROUNDS) 3
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
for { set round 1 } { $round <= $::env(GRT_REPAIR_ROUNDS) && $::env(GRT_REPAIR_PASSES) > 0 } { incr round } {
  sta::set_crpr_enabled 0
  repair_timing -setup -max_passes $::env(GRT_REPAIR_PASSES) -repair_tns 0 \
    -skip_gate_cloning -skip_last_gasp -verbose
  sta::set_crpr_enabled 1
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "grt_setup_repair: round $round, $::env(GRT_REPAIR_PASSES) passes at most"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Hold, by delay buffers ahead of each failing endpoint's pin (hold_insert.tcl,
# GRT_HOLD_ROUNDS rounds, 0 for none). On T20-g3 three rounds inserted 13,110
# buffers in 165 s and took the worst hold from -137.2 to -45.7 ps; 459
# endpoints had no setup slack to give, and setup stayed at -237.5 ps (TNS
# -577 to -589 ns).
if { ![info exists ::env(GRT_HOLD_ROUNDS)] } {
  set ::env(GRT_HOLD_ROUNDS) 3
}
if { $::env(GRT_HOLD_ROUNDS) > 0 } {
  source $::env(DESIGN_DIR)/hold_insert.tcl
  puts "grt_setup_repair: [hold_insert $::env(GRT_HOLD_ROUNDS)] hold buffers"
}
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(DESIGN_DIR)/timing_report.tcl
placed_timing_report 5_1_grt_repair
source $::env(DESIGN_DIR)/endpoint_classes.tcl
endpoint_classes $::env(REPORTS_DIR)/5_1_grt_repair_classes.txt
clock_freeze 0
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repair.sdc
