# Timing repair on the balanced tree, in a session of its own: repair_design
# crashed (in findFlatDbNet) in the session that had rewired the leaves and the
# scan chains, and ran cleanly on the same database read afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_balanced.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source /opt/signoff/sdc.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# The tree stays as built while repair runs (clock_freeze.tcl)
source $::env(DESIGN_DIR)/clock_freeze.tcl
clock_freeze 1

# The committed constraints again, so that port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Slew and load only. Setup repair over the failing endpoints does not
# converge here, and setup is repaired at the global route instead
# (grt_setup_repair.tcl). In run T10 it stalled at -262 ps for over 600
# passes on gate enables fed from lane*_valid; in run T12, with
# -max_iterations 40, it ran past 70 iterations of eight seconds each while
# the worst slack moved between -147 and -232 ps on the rank pointer loop and
# the write buses. Hold repair is left out too: in run T12 it found 3,122
# endpoints, and after 1,440 iterations (15 minutes, 3,812 buffers) it had
# taken the total from -50.9 to -38.0 ns and stood at -73.0 ps on one route
# store input. Both stand as the tree leaves them and are reported; the skew
# behind them is the thing to fix.
# A flow limit of DATA_SLEW_LIMIT ps on every pin, tighter than the cells'
# 320 ps and present where the cells give none: the banks' inputs have no
# limit in their views. In run T12 a BUFx2 drove write-bus bit 614 across 267
# um to banks 4 and 6 with 630 ps of slew at the far bank's pin on placement
# parasitics, unseen by repair, and 1,972 ps on the global route's. The
# limit stays in the stage's constraints for the later stages; sign-off
# reads the committed constraints.
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
# A fanout limit too, so that repair builds trees for the wide selects and
# resets: slew repair alone strung the loads of the read control's row
# select (rst_n & valid & op, over 2,000 registers) along a chain, and its
# paths from core_rst_n failed by up to 517 ps on the global route (run T13)
# Since the read control keeps a select copy for every 32-bit group, the
# limit is off (DATA_FANOUT_LIMIT 0): it split the placement's buffer trees
# again into chains of 24-load BUFx2 stages, and the rank unit's reload flag
# took 650 ps to reach the crossbar (trials T22 and T23 after the tree).
if { $::env(DATA_FANOUT_LIMIT) > 0 } {
  set_max_fanout $::env(DATA_FANOUT_LIMIT) [current_design]
}
repair_design_helper
# Repeaters on long nets (DATA_WIRE_LENGTH in um, unset or 0 for none). The
# write buses to the far banks ran through placement-sized buffers spaced by
# the slew limit alone: in run T19 a BUFx4f drove 45.7 fF of routed bus with
# 285.7 ps of delay, and the next stage 30.5 fF with 193.8 ps.
if { [info exists ::env(DATA_WIRE_LENGTH)] && $::env(DATA_WIRE_LENGTH) > 0 } {
  repair_design -verbose -max_wire_length $::env(DATA_WIRE_LENGTH)
}

# Setup repair on the worst path, pass after pass (CLOCK_SETUP_PASSES, unset
# or 0 for none), with clock reconvergence pessimism removal off while it
# runs, as at the global route (grt_setup_repair.tcl). On T20's tree, 200
# passes took 65 s and the worst slack after the tree from -354.5 to
# -230.1 ps, but at the global route the run stood at -398.4 ps after the
# upsizing and the rebalance (T20: -377.4 ps) and at -347.7 ps after the
# global route's own repair (T20 with that repair alone: -283.0 ps; trial
# T20-rp). Repair on placement estimates spends the easy moves on paths
# whose routed delay differs, so the option stays unset.
if { [info exists ::env(CLOCK_SETUP_PASSES)] && $::env(CLOCK_SETUP_PASSES) > 0 } {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  sta::set_crpr_enabled 0
  repair_timing -setup -max_passes $::env(CLOCK_SETUP_PASSES) -repair_tns 0 \
    -skip_gate_cloning -skip_last_gasp -verbose
  sta::set_crpr_enabled 1
  puts "clock_repair: setup repair, $::env(CLOCK_SETUP_PASSES) passes at most"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(DESIGN_DIR)/clock_report.tcl
source $::env(DESIGN_DIR)/timing_report.tcl
placed_timing_report 4_3_clock_repair
report_design_area
clock_freeze 0
orfs_write_db $::env(RESULTS_DIR)/4_3_clock_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_3_clock_repair.sdc
