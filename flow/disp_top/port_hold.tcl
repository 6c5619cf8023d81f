# Port nets held as fixed shapes through an incremental detailed route.
#
# The router of this build loses the tie between a kept via and a port's pin
# when a later iteration opens a window over it, and then stops on its
# connectivity check (DRT-0206): both routes of T26's ECO stopped so on
# reg_clk's net, whose wire reaches its pin on M6 by a via from M7. A held
# net is special for the route, with its wire's shapes copied into special
# wiring that the router keeps clear of, and is given back after it with its
# wire as it was. A port net with an M1 or M2 shape or a V1 or V2 via over a
# new cell stays with the router, which must move it off the cell's
# pins; so does a net without a wire (the ECO routes it again). The new
# cells are those named ECO_PREFIX_* (eco_* by default).

proc port_hold_over { rect cells } {
  lassign $rect sxlo sylo sxhi syhi
  foreach cell $cells {
    lassign $cell xlo ylo xhi yhi
    if { $sxhi > $xlo && $sxlo < $xhi && $syhi > $ylo && $sylo < $yhi } {
      return 1
    }
  }
  return 0
}

# Returns the held nets
proc port_hold { block } {
  set prefix eco
  if { [info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne "" } {
    set prefix $::env(ECO_PREFIX)
  }
  set micron [$block getDbUnitsPerMicron]
  set margin [expr { round(0.1 * $micron) }]
  set new_cells {}
  foreach inst [$block getInsts] {
    if { [string match "${prefix}_*" [$inst getName]] } {
      set box [$inst getBBox]
      lappend new_cells [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set path_shape [odb::dbWirePathShape]
  set wire_path [odb::dbWirePath]
  set held {}
  set crossing_ports 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] == 0
         || [$net getSigType] ni { SIGNAL CLOCK } } {
      continue
    }
    set shapes {}
    set crossing 0
    $path_iterator begin $wire
    while { !$crossing && [$path_iterator getNextPath $wire_path] } {
      while { !$crossing && [$path_iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            error "port_hold: [$net getName] has a generated via, which is not held"
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          lappend shapes [list via $via [port_hold_origin $via $shape]]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          lappend shapes [list rect [$shape getTechLayer] $rect]
        }
        if { $level <= 2 && [port_hold_over $rect $new_cells] } {
          set crossing 1
        }
      }
    }
    if { $crossing } {
      incr crossing_ports
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      lassign $item kind object where
      if { $kind eq "via" } {
        lassign $where x y
        odb::dbSBox_create $swire $object $x $y NONE
      } else {
        lassign $where xlo ylo xhi yhi
        odb::dbSBox_create $swire $object $xlo $ylo $xhi $yhi NONE
      }
    }
    # The router reads no guide of a special net (DRT-0218); a held net
    # needs none again
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  puts "port_hold: [llength $held] port nets held as they are,\
    $crossing_ports with a shape over a new cell left to the router"
  return $held
}

# A tech via's origin from a placed via shape: the shape's box less the via's
# own box around its origin
proc port_hold_origin { via shape } {
  set boxes [$via getBoxes]
  set xlo [[lindex $boxes 0] xMin]
  set ylo [[lindex $boxes 0] yMin]
  foreach box $boxes {
    set xlo [expr { min($xlo, [$box xMin]) }]
    set ylo [expr { min($ylo, [$box yMin]) }]
  }
  return [list [expr { [$shape xMin] - $xlo }] [expr { [$shape yMin] - $ylo }]]
}

proc port_release { held } {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
    if { [$net getWire] eq "NULL" } {
      error "port_release: held net [$net getName] lost its wire"
    }
  }
  puts "port_release: [llength $held] port nets given back with their wires"
}
