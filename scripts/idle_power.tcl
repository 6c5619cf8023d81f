# Power of one bench run's activity at the typical corner, an OpenSTA session of scripts/idle_power.py

set repository [file normalize [file join [file dirname [info script]] ..]]
set library_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7 lib NLDM]
set level $::env(IDLE_POWER_LEVEL)
set top_netlist $::env(IDLE_POWER_TOP_NETLIST)
set top_spef $::env(IDLE_POWER_TOP_SPEF)
set bank_netlist $::env(IDLE_POWER_BANK_NETLIST)
set bank_spef $::env(IDLE_POWER_BANK_SPEF)
set activity_file $::env(IDLE_POWER_ACTIVITY)
set banks { u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7 }

proc stop { message } {
  puts "POWER error $message"
  exit 2
}

# Instance and pin names as the RTL dump spells them
proc rtl_name { object } {
  return [string map { \\ {} / . } [get_full_name $object]]
}

if { [catch {

  # Typical corner
  foreach vt { R L SL } {
    foreach { group stamp } { AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120 } {
      set found [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}VT_TT_nldm_${stamp}.lib*]]
      if { [llength $found] != 1 } {
        stop "no single Liberty file for $group ${vt}VT at TT"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach memory { fakeram7_64x256 fakeregfile_128x64 } {
    read_liberty [file join $library_dir $memory.lib]
  }

  # Netlists and parasitics
  read_verilog $bank_netlist
  if { $level eq "bank" } {
    link_design -no_black_boxes disp_bank
    read_spef $bank_spef
  } else {
    read_verilog $top_netlist
    link_design -no_black_boxes disp_top
    foreach bank $banks {
      if { [llength [get_cells -quiet $bank/*]] == 0 } {
        stop "$bank is not linked to the bank's netlist"
      }
      read_spef -path $bank $bank_spef
    }
    if { $top_spef ne "" } {
      read_spef $top_spef
    }
  }

  # Functional constraints, clocks through their trees
  cd $repository
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  if { $level eq "bank" } {
    source constraints/disp_bank.sdc
  } else {
    source constraints/disp_top.sdc
  }
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]

  # Activity of each RTL bit: toggles per clk period and the share of time at 1
  set activity [dict create]
  set channel [open $activity_file]
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] name toggles duty
    dict set activity $name [list $toggles $duty]
  }
  close $channel

  # Register outputs, by the register's name. QN carries the inverted value.
  set counts [dict create registers 0 registers_annotated 0 gates 0 gates_annotated 0 memory_pins 0 memory_pins_annotated 0 inputs 0 inputs_annotated 0]
  set missing {}
  foreach cell [all_registers -cells -edge_triggered] {
    set reference [get_property $cell ref_name]
    if { [string match fake* $reference] } {
      continue
    }
    dict incr counts registers
    if { ![regexp {^(.*)\$_[A-Z0-9_]+$} [rtl_name $cell] -> register] || ![dict exists $activity $register] } {
      lappend missing [get_full_name $cell]
      continue
    }
    lassign [dict get $activity $register] toggles duty
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set port [get_property $pin lib_pin_name]
      if { $port eq "QN" } {
        set_power_activity -pins $pin -activity $toggles -duty [expr { 1.0 - $duty }] -clock $clock
      } else {
        set_power_activity -pins $pin -activity $toggles -duty $duty -clock $clock
      }
    }
    dict incr counts registers_annotated
  }

  # Clock gates and memories, by their output pins in the RTL's models
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if { [string match ICG* $reference] } {
      set kind gates
    } elseif { [string match fake* $reference] } {
      set kind memory_pins
    } else {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      dict incr counts $kind
      set name "[rtl_name $cell].[get_property $pin lib_pin_name]"
      if { ![dict exists $activity $name] } {
        lappend missing [get_full_name $pin]
        continue
      }
      lassign [dict get $activity $name] toggles duty
      set_power_activity -pins $pin -activity $toggles -duty $duty -clock $clock
      dict incr counts ${kind}_annotated
    }
  }

  # Clock gate copies at the tree's leaves
  # The tree's leaf copies of a gate have no RTL name, and the gate itself
  # is gone. Each copy takes its enable's duty from the register that drives
  # the enable through buffers and inverters, and its output then toggles
  # twice in every enabled cycle.
  set copies_annotated 0
  set still_missing {}
  foreach pin $missing {
    if { ![regexp {^(.*)/GCLK$} $pin -> gate] } {
      lappend still_missing $pin
      continue
    }
    set source [get_pins $gate/ENA]
    set inverted 0
    set duty ""
    for { set step 0 } { $step < 64 } { incr step } {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction==output"]
      if { [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      set reference [get_property $cell ref_name]
      if { [regexp {^(BUF|HB)} $reference] } {
        set source [get_pins -of_objects $cell -filter "direction==input"]
        continue
      }
      if { [regexp {^INV} $reference] } {
        set inverted [expr { !$inverted }]
        set source [get_pins -of_objects $cell -filter "direction==input"]
        continue
      }
      if { [regexp {^(.*)\$_[A-Z0-9_]+$} [rtl_name $cell] -> register] && [dict exists $activity $register] } {
        set duty [lindex [dict get $activity $register] 1]
        if { [get_property $driver lib_pin_name] eq "QN" } {
          set inverted [expr { !$inverted }]
        }
      }
      break
    }
    if { $duty eq "" } {
      lappend still_missing $pin
      continue
    }
    if { $inverted } {
      set duty [expr { 1.0 - $duty }]
    }
    set_power_activity -pins [get_pins $pin] -activity [expr { 2.0 * $duty }] -duty [expr { 0.5 * $duty }] -clock $clock
    dict incr counts gates_annotated
    incr copies_annotated
  }
  set missing $still_missing
  puts "POWER copies $copies_annotated"

  # Inputs from the bench
  foreach port [all_inputs] {
    if { [get_full_name $port] in { clk reg_clk } } {
      continue
    }
    dict incr counts inputs
    set name [get_full_name $port]
    if { ![dict exists $activity $name] } {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] toggles duty
    set_power_activity -input_ports $port -activity $toggles -duty $duty -clock $clock
    dict incr counts inputs_annotated
  }
  puts "POWER annotated [dict get $counts registers_annotated] [dict get $counts registers] [dict get $counts gates_annotated] [dict get $counts gates] [dict get $counts memory_pins_annotated] [dict get $counts memory_pins] [dict get $counts inputs_annotated] [dict get $counts inputs]"
  foreach name [lrange $missing 0 9] {
    puts "POWER missing $name"
  }

  # Power by group, in W
  sta::redirect_string_begin
  report_power -digits 6
  set table [sta::redirect_string_end]
  puts $table
  foreach line [split $table "\n"] {
    if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] } {
      puts "POWER group $group $total"
    }
  }

} message] } {
  stop [lindex [split $message "\n"] 0]
}
puts "POWER done"
exit 0
