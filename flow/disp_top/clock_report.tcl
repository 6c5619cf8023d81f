# Clock arrival at the bank pins, the top's registers and its port registers
source /opt/signoff/sdc.tcl

set report_file $::env(REPORTS_DIR)/clock_arrival.txt
set stream [open $report_file a]
puts $stream "Clock arrival in ps at [file tail $::env(RESULTS_DIR)], corners $::env(CORNERS)"

# Registers at the ports: endpoints of the inputs and startpoints of the
# outputs on clk, as sign-off's port skew counts them
set port_registers [dict create]
set core_inputs [get_ports { lane*_* rd_req_* }]
set core_outputs [get_ports { lane*_ready rd_* }]
foreach path_end [find_timing_paths -from $core_inputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  dict set port_registers [sta::get_full_name [$pin instance]] 1
}
foreach path_end [find_timing_paths -to $core_outputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  dict set port_registers [sta::get_full_name [$pin instance]] 1
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner $::env(CORNERS) {
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set time [expr { [dict get $corners $corner] * 1e12 }]
    lappend all $time
    if { [dict exists $port_registers [sta::get_full_name [$pin instance]]] } {
      lappend ports $time
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  set line [format "%s: %d registers, mean %.1f, from %.1f to %.1f;\
    %d port registers from %+.1f to %+.1f of the mean" \
    $corner [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [llength $ports] [expr { [tcl::mathfunc::min {*}$ports] - $mean }] \
    [expr { [tcl::mathfunc::max {*}$ports] - $mean }]]
  puts $stream $line
  puts "clock_report: $line"

  set line "$corner: bank clock pins"
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { ![get_property $pin is_clock] } {
        continue
      }
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      append line [format " %s %.1f" [$inst getName] [expr { [dict get $arrivals clk $corner] * 1e12 }]]
    }
  }
  puts $stream $line
  puts "clock_report: $line"
}
close $stream
