# Stage registers held by the floorplan, now free to be legalized and sized
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
       && [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains by location, now that the flops have places
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Top chain outputs gated by scan_en, as the bank chains' are in the RTL, so
# that they hold still in functional mode. The gate stands before the chain's
# output buffer and takes its enable from the last flop's scan enable. The
# gate alone drove the port in trial T26, and sign-off's port_buffers check
# failed on all fifteen top chains.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
foreach chain $::env(SCAN_CHAINS) {
  set port_net [[$block findBTerm [lindex [split $chain :] 2]] getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set chain_net [[$buffer findITerm A] getNet]
  foreach iterm [$chain_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set last_flop [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "[$buffer getName]_gate"]
  set gated_net [odb::dbNet_create $block "[$buffer getName]_gated"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [[$last_flop findITerm SE] getNet]
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated_net
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}
estimate_parasitics -placement

# Constraints as written match the design and cover every endpoint
source $::env(DESIGN_DIR)/constraint_check.tcl

# Placed timing at the slow corner
source $::env(DESIGN_DIR)/timing_report.tcl
placed_timing_report 3_3_place_gp
