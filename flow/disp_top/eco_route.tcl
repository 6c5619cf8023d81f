# Detailed route of the timing ECO's changed nets, then fill
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set block [ord::get_db_block]
set start [clock seconds]

# The route is a whole detailed route from the guides that the edit session's
# incremental global route left in the database: every signal and clock wire
# is taken out first. An incremental route (ECO_ROUTE=incremental) keeps the
# wires of the nets that the ECO did not change, and holds the port nets that
# kept theirs as fixed shapes (port_hold.tcl). On T26 it failed four times:
# twice on the router's connectivity check at reg_clk's port (DRT-0206), once
# on guides of the held nets (DRT-0218), and once with 2,098 violations that
# no iteration after the eighth reduced, followed by a crash while the router
# wrote its access points back after a retry for DRT-1231.
set held_nets {}
if { [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental" } {
  source $::env(DESIGN_DIR)/port_hold.tcl
  set held_nets [port_hold $block]
} else {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ni { SIGNAL CLOCK } } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      error "eco_route: net [$net getName] has no global route guide"
    }
  }
  puts "eco_route: wires of $cleared nets taken out for a whole detailed route"
}

# Without a changed net every wire stands as it is
if { ![design_is_routed] } {
  # The router can stop on a pin without an access point on a net that the
  # ECO did not touch (DRT-1231). Such nets lose their wires too, and the
  # router runs again.
  set drc_report $::env(REPORTS_DIR)/6_0_eco_timing_drc.rpt
  set failed 1
  for { set attempt 0 } { $failed && $attempt < 4 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { [llength $pins] == 0 } {
      error $message
    }
    foreach { line pin_name } $pins {
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" } {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if { $iterm eq "NULL" } {
        error "eco_route: no pin $pin_name in the database"
      }
      set net [$iterm getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco_route: [$net getName] routed again for $pin_name"
    }
  }
  if { $failed } {
    error "eco_route: detailed route failed four times"
  }
  if { ![design_is_routed] } {
    error "eco_route: nets left unrouted"
  }
  set violations 0
  if { [file exists $drc_report] } {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts "eco_route: $violations routing violations left ($drc_report)"
}
puts "eco_route: detailed route took [expr { [clock seconds] - $start }] s"

# The held port nets back to the router's kind, with their wires
if { [llength $held_nets] > 0 } {
  port_release $held_nets
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
