# Clock network held out of timing repair. repair_timing counts the clock
# path to an input port's reference pin into the data arrival, and swapped
# clock buffers on it to faster threshold voltages: in trial T24's global-route
# repair the trunk and the east branch went from R to SL cells while the west
# branch stayed, which moved the east registers about 90 ps earlier than the
# tree was built for. The tree's buffers and nets are dont_touch while repair
# runs and free again before the database is written, so that the clock
# rebalance of the later stages can still edit them. The clock gates stay
# free, since repair buffers their enable nets (RSZ-3006 on a dont_touch
# gate), and no other gate may replace them (ICG* is dont_use).

# Buffers, inverters and clock gates driven from the clock ports, down to the
# registers and the banks' clock pins
proc clock_network {} {
  set block [ord::get_db_block]
  set insts [dict create]
  set nets [dict create]
  set queue {}
  foreach port { clk reg_clk } {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "clock_freeze: no net on clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        dict set insts [$inst getName] $inst
      } elseif { [string match ICG* $master] && $pin eq "CLK" } {
        dict set insts [$inst getName] $inst
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list [dict values $insts] [dict values $nets]]
}

proc clock_freeze { on } {
  lassign [clock_network] insts nets
  foreach inst $insts {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch $on
    }
  }
  foreach net $nets {
    $net setDoNotTouch $on
  }
  puts "clock_freeze: [expr { $on ? {held} : {freed} }] [llength $insts] clock cells and [llength $nets] clock nets"
  if { [llength $insts] < 100 } {
    error "clock_freeze: only [llength $insts] clock cells found"
  }
}
