# Routing resources for the top's global route

# The placed top's congestion map peaks at 75 to 81% of the horizontal
# tracks and 60 to 69% of the vertical ones across the spine at x = 275 to
# 325 um, where the rank unit and the segment units sit under all four write
# buses. The stock 0.25 on every layer leaves 75% and overflowed there.
# M2 and M3 keep room for pin access; the upper layers, which carried 4 to
# 28%, give up less.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
# Run T12 left four units of overflow after 20 extra iterations, all in
# one row of gcells at y = 88.4 um whose horizontal capacity is 0, so no
# iteration could clear them; the rest was clear by iteration 10. The
# detailed router takes such spots; global route goes on with them.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose"

# Critical nets on the upper layers. The router otherwise keeps the spine's
# long nets on M2 and M3 (46 and 36 ohm/um against 19 to 12 on M5 to M7):
# the write buses to the far banks ran two to three times slower at the
# global route than placement estimated (run T16). The worst tenth by slack
# get routing priority and a resistance cost.
if { ![info exists ::env(GRT_CRITICAL_NETS)] } {
  set ::env(GRT_CRITICAL_NETS) 10
}
if { $::env(GRT_CRITICAL_NETS) > 0 } {
  append ::env(GLOBAL_ROUTE_ARGS) " -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware"
}
# The stock stage ends with an incremental route that takes no arguments of
# ours and stopped on the same spots (GRT-0116, run T12): it gets
# -allow_congestion too
if { [info commands ::global_route_stock] eq "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No stock repair after global route. Setup is repaired on the worst path in
# a session after the stage (grt_setup_repair.tcl); hold is left as after
# the tree (see clock_repair.tcl). Slew and load repair on the global route's
# parasitics took 12 minutes for 1,000 of 77,000 drivers in run T12, after
# 33,000 had taken 8, and was stopped; slew and load were repaired after
# the tree on placement parasitics.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The kit has no antenna diode (GRT-0246), so antenna repair here finds
# nothing to insert; after it, in run T12, the stage's last parasitics
# estimate found no global route (EST-0005) and stopped. It is left out.
set ::env(SKIP_ANTENNA_REPAIR) 1
