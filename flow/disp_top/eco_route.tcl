# Detailed route of the timing ECO's changed nets, then fill
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set block [ord::get_db_block]
set start [clock seconds]

# Port nets that the ECO left wired are held as fixed shapes while the
# router runs (port_hold.tcl)
source $::env(DESIGN_DIR)/port_hold.tcl
set held_nets [port_hold $block]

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
port_release $held_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
