# Worst slack and failing endpoints of each port group, one corner and mode of one level
# Run as: BUDGET_LEVEL=bank BUDGET_ODB=6_final.odb BUDGET_SPEF=6_final.spef BUDGET_CORNER=slow \
#   BUDGET_MODE=func BUDGET_RUN=S12 BUDGET_OUT=bank_func_slow.tsv openroad -no_init -exit port_budgets.tcl
# The top also needs BUDGET_BANK_LIB, the bank's timing view of the same corner.

proc fail { message } {
  puts stderr "port_budgets: $message"
  exit 1
}

foreach name { BUDGET_LEVEL BUDGET_ODB BUDGET_SPEF BUDGET_CORNER BUDGET_MODE BUDGET_RUN BUDGET_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set level $::env(BUDGET_LEVEL)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
if { $level ni { bank top } } {
  fail "BUDGET_LEVEL is $level, not bank or top"
}
if { ![dict exists { slow SS fast FF typical TT } $corner] } {
  fail "BUDGET_CORNER is $corner, not slow, fast or typical"
}
if { $mode ni { func shift } } {
  fail "BUDGET_MODE is $mode, not func or shift"
}
set repository [file normalize [file join [file dirname [info script]] ..]]
set design [dict get { bank disp_bank top disp_top } $level]

# Standard cells of every threshold voltage at this corner only, the
# memories' only view and, for the top, the bank's own view
set process [dict get { slow SS fast FF typical TT } $corner]
set library_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
  platforms asap7 lib NLDM]
set liberty {}
foreach vt { R L SL } {
  foreach { group stamp } { AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120 } {
    set found [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${stamp}.lib*]]
    if { [llength $found] != 1 } {
      fail "no single Liberty file for $group ${vt}VT at $process in $library_dir"
    }
    lappend liberty [lindex $found 0]
  }
}
lappend liberty [file join $library_dir fakeram7_64x256.lib] [file join $library_dir fakeregfile_128x64.lib]
if { $level eq "top" } {
  if { ![info exists ::env(BUDGET_BANK_LIB)] || $::env(BUDGET_BANK_LIB) eq "" } {
    fail "BUDGET_BANK_LIB is not set"
  }
  lappend liberty $::env(BUDGET_BANK_LIB)
}
set constraints [file join $repository constraints $design.sdc]
foreach file [concat $liberty $::env(BUDGET_ODB) $::env(BUDGET_SPEF) $constraints] {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}

set out_dir [file dirname [file normalize $::env(BUDGET_OUT)]]
source [file join $repository scripts open_gate_liberty.tcl]
if { [catch { set liberty [liberty_without_open_gate $liberty [file join $out_dir liberty_$process]] } message] } {
  fail $message
}

# Port groups: name, direction, mode and patterns
if { $level eq "bank" } {
  set groups {
    {wr_bus,wr_half} input func { wr_bus[*] wr_half }
    rq_* input func { rq_* }
    inject_* input func { inject_* }
    {rst_n,bank_id} input func { rst_n bank_id[*] }
    rs_* output func { rs_* }
    overflow output func { overflow }
    {scan_en,scan_in} input shift { scan_en scan_in[*] }
    scan_out output shift { scan_out[*] }
  }
} else {
  set groups {
    {lane inputs} input func { lane* }
    {lane ready} output func { lane*_ready }
    {read inputs} input func { rd_req_* }
    {read outputs} output func { rd_* }
    {register inputs} input func { reg_req reg_write reg_addr[*] reg_wdata[*] }
    {register outputs} output func { reg_ack reg_rdata[*] }
    {rst_n,reg_rst_n} input func { rst_n reg_rst_n }
    {scan,test inputs} input shift { scan_en test_mode scan_in[*] }
    {scan outputs} output shift { scan_out[*] }
  }
}

# The cell libraries' own warnings on output timing groups
suppress_message STA 1212
foreach file $liberty {
  read_liberty $file
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)

# Parasitics must cover nearly every net, or the slacks mean little
set unannotated_limit 2.0
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "no count of unannotated drivers in: $annotation"
}
set net_count [llength [get_nets *]]
set unannotated_share [expr { 100.0 * $unannotated / max(1, $net_count) }]
puts [format "port_budgets: %d of %d nets without parasitics (%.2f%%)" $unannotated $net_count $unannotated_share]
if { $unannotated_share > $unannotated_limit } {
  fail [format "%.2f%% of the nets have no parasitics, above %.1f%%" $unannotated_share $unannotated_limit]
}

# The mode's constraints, as sign-off reads them on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if { [catch { read_sdc $constraints } message] } {
  fail "read_sdc $constraints: $message"
}
set_propagated_clock [all_clocks]

# Sign-off also times recovery, removal and clock-gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Budgets as the constraints set them, from the written SDC. Its time unit
# is found from the clk period.
set written [file join [file dirname [file normalize $::env(BUDGET_OUT)]] ${level}_${mode}_${corner}.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set sdc_text [read $channel]
close $channel
if { ![regexp -line {^create_clock -name clk -period (\S+)} $sdc_text -> written_period] } {
  fail "no clk period in $written"
}
set time_scale [expr { [get_property [get_clocks clk] period] / $written_period }]
set budgets [dict create]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction value names] } {
    continue
  }
  set sides { min max }
  if { [string match "* -max *" $line] } {
    set sides max
  } elseif { [string match "* -min *" $line] } {
    set sides min
  }
  foreach name $names {
    foreach side $sides {
      dict set budgets $name $side [expr { $value * $time_scale }]
    }
  }
}

# Worst path and count of failing endpoints, each endpoint by its worst path
# among those selected. Each search frees the paths of the one before it.
set path_limit 1000000
proc worst_and_failing { delay selection } {
  global path_limit
  set slack ""
  set start ""
  set end ""
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set path_slack [get_property $path slack]
    if { $slack eq "" || $path_slack < $slack } {
      set slack $path_slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set endpoints [dict create]
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max 0] {
    if { [get_property $path slack] < 0 } {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  if { $slack ne "" } {
    set slack [format "%.1f" $slack]
  }
  return [list $slack [dict size $endpoints] $start $end]
}

set checks { setup max hold min }
if { $corner eq "fast" } {
  set checks { hold min }
}
set channel [open $::env(BUDGET_OUT) w]
puts $channel [join { run level mode corner group direction budget_max budget_min check slack failing start end } "\t"]
set session [list $::env(BUDGET_RUN) $level $mode $corner]

# Every endpoint of the level, to hold the session to sign-off's worst slacks
foreach { check delay } $checks {
  puts $channel [join [concat $session [list "all endpoints" - - - $check] [worst_and_failing $delay {}]] "\t"]
}

# Paths from each input group or to each output group
foreach { name direction group_mode patterns } $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if { [llength $ports] == 0 } {
    fail "group $name matches no $direction port"
  }
  if { $group_mode ne $mode } {
    continue
  }

  set budget_max {}
  set budget_min {}
  foreach port $ports {
    set port_name [get_full_name $port]
    if { ![dict exists $budgets $port_name max] || ![dict exists $budgets $port_name min] } {
      fail "$port_name of group $name has no $direction delay"
    }
    lappend budget_max [format "%g" [dict get $budgets $port_name max]]
    lappend budget_min [format "%g" [dict get $budgets $port_name min]]
  }
  set budget_max [join [lsort -real -unique $budget_max] ,]
  set budget_min [join [lsort -real -unique $budget_min] ,]

  set selection [list [expr { $direction eq "input" ? "-from" : "-to" }] $ports]
  foreach { check delay } $checks {
    puts $channel [join [concat $session [list $name $direction $budget_max $budget_min $check] \
      [worst_and_failing $delay $selection]] "\t"]
  }
}
close $channel

set channel [open /proc/self/status]
regexp -line {^VmHWM:\s*(\d+)} [read $channel] -> peak_kb
close $channel
puts [format "port_budgets: peak memory %.2f GB" [expr { $peak_kb / 1048576.0 }]]
puts "port_budgets: $level $mode $corner in $::env(BUDGET_OUT)"
