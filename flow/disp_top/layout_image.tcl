# Boxes of the top for its picture: die, banks, pins, clock tree, and cells by unit
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(TOP_BOXES) w]

proc box_line { out kind box } {
  global micron
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr { double([$box xMin]) / $micron }] [expr { double([$box yMin]) / $micron }] \
    [expr { double([$box xMax]) / $micron }] [expr { double([$box yMax]) / $micron }]]
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    box_line $out bank [$inst getBBox]
  } elseif { [regexp {^(clk_|clkbuf_|clkload|delaybuf_|clone_)} [$inst getName]] } {
    box_line $out clock [$inst getBBox]
  } elseif { [regexp {^(g_lane|u_[a-z_]+)[.[\\]} [$inst getName] -> unit] } {
    box_line $out $unit [$inst getBBox]
  } else {
    box_line $out other [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}
close $out
