#!/bin/sh
# Flat timing of the top with every bank's own netlist and parasitics, run as: scripts/flat_timing.tcl [TOP.v [TOP.spef [BANK.v [BANK.spef]]]] \
FLAT_TIMING_INPUTS="$*" timeout 7800 sta -no_splash -no_init -exit "$0"; status=$?; [ $status -le 2 ] || { echo "flat_timing none FAIL (sta stopped with status $status)"; status=2; }; exit $status

set repository [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set work [file join $repository [expr { [info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks" }] flat_timing]
set top_results [file join $repository build disp_top results asap7 disp_top base]
set bank_results [file join $repository build disp_bank results asap7 disp_bank base]
set library_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7 lib NLDM]
set banks { u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7 }
set corners { slow fast }
set modes { func shift }
set session_limit 1800

# Drivers without parasitics, and drivers with loads outside their parasitic
# network, each allowed up to this share of all drivers (32 of 320,242 on
# T26 after its ECO). Both counts are zero when the stitch is complete, so the
# share leaves room for a few nets without wire only, while a single bank
# whose 1,485 port nets miss their bank half fails. An output with no net,
# such as the tree's dummy loads (clkload*), is not counted.
set unannotated_share 0.01

# Registers on both sides of a bank port, held to 5% of the period from the
# mean as the specification's clocking section asks at SS and FF
set skew_share 0.05

# Standard cells of every threshold voltage, slow or fast, and the memories'
# only view
proc liberty_files { corner } {
  global library_dir
  set process [dict get { slow SS fast FF } $corner]
  set files {}
  foreach vt { R L SL } {
    foreach { group stamp } { AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120 } {
      set found [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${stamp}.lib*]]
      if { [llength $found] != 1 } {
        error "no single Liberty file for $group ${vt}VT at $process in $library_dir"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach memory { fakeram7_64x256 fakeregfile_128x64 } {
    lappend files [file join $library_dir $memory.lib]
  }
  return $files
}

proc in_ps { value } {
  return [sta::time_sta_ui $value]
}

# ==============================================================================
# One session: a corner and a mode

proc run_session { corner mode inputs work } {
  global banks repository skew_share unannotated_share
  lassign $inputs top_netlist flat_spef bank_netlist bank_spef

  set liberty [liberty_files $corner]
  foreach file $liberty {
    if { ![file exists $file] } {
      error "missing $file"
    }
  }

  # Without the clock gates' open-gate condition, which with scan_en held
  # would take the gated registers' clock away in shift mode
  source [file join $repository scripts open_gate_liberty.tcl]
  foreach file [liberty_without_open_gate $liberty [file join $work liberty_$corner]] {
    read_liberty $file
  }

  # Both levels' netlists, linked with no black box
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes disp_top
  foreach bank $banks {
    set instance [get_cells -quiet $bank]
    if { [llength $instance] != 1 || [get_property $instance ref_name] ne "disp_bank" } {
      error "$top_netlist has no disp_bank instance $bank"
    }
    if { [llength [get_cells -quiet $bank/*]] == 0 } {
      error "$bank is not linked to the bank's netlist"
    }
  }

  # Both levels from the stitched SPEF. Without top parasitics each bank
  # copy gets the bank's own under its instance.
  if { $flat_spef ne "" } {
    read_spef $flat_spef
  } else {
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  }

  # Drivers without parasitics and drivers with loads missing from theirs
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set channel [open [file join $work ${corner}_${mode}_unannotated.txt] w]
  puts $channel $annotation
  close $channel
  set counts [dict create unannotated 0 partial 0]
  set listed [dict create unannotated 0 partial 0]
  set unannotated [dict create top 0 bank 0]
  set section ""
  set open_outputs 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partial] } {
      set section [expr { $partial eq "" ? "unannotated" : "partial" }]
      dict set counts $section $count
      continue
    }
    if { $section eq "" || ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    dict incr listed $section
    if { $section eq "unannotated" } {
      # get_nets answers NULL for a pin with no net
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if { $net eq "" || $net eq "NULL" } {
        incr open_outputs
      } elseif { [regexp {^u_bank[0-7]/} $name] } {
        dict incr unannotated bank
      } else {
        dict incr unannotated top
      }
    }
  }
  if { $section ne "partial" || [dict get $counts unannotated] != [dict get $listed unannotated]
       || [dict get $counts partial] != [dict get $listed partial] } {
    error "report_parasitic_annotation gave no complete listing"
  }
  set drivers 0
  foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell ref_name] eq "disp_bank" } {
      continue
    }
    incr drivers [llength [get_pins -quiet -of_objects $cell -filter "direction==output"]]
  }
  set partial [dict get $counts partial]
  puts "FLAT parasitics [dict get $unannotated top] [dict get $unannotated bank] $partial $open_outputs $drivers"
  # A top without parasitics leaves its own drivers and every boundary net
  # short, so only the banks' drivers are held then
  set held [list "without parasitics" [dict get $unannotated bank]]
  if { $flat_spef ne "" } {
    set held [list "without parasitics" [expr { [dict get $unannotated top] + [dict get $unannotated bank] }] \
      "partially annotated" $partial]
  }
  set limit [expr { $unannotated_share / 100.0 * $drivers }]
  foreach { what count } $held {
    if { $count > $limit } {
      error [format "%d of %d drivers %s, over %.2f%%" $count $drivers $what $unannotated_share]
    }
  }

  # The top's constraints in this mode, with the clocks propagated
  cd $repository
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  source constraints/disp_top.sdc
  set_propagated_clock [all_clocks]

  # The memories have only a typical view, so they carry 10% in place of 5%,
  # as the bank's constraints set it
  foreach memory { fakeram7_64x256 fakeregfile_128x64 } {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  }

  # Setup and hold
  foreach { check side } { setup max hold min } {
    set worst [in_ps [sta::worst_slack_cmd $side]]
    set total [in_ps [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    puts [format "FLAT %s %.1f %.1f %d" $check $worst $total $count]
    if { $worst < 0.0 } {
      sta::redirect_string_begin
      report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -slack_max 0.0 -sort_by_slack -format end -digits 1
      set listing [sta::redirect_string_end]
      set ends {}
      foreach line [split $listing "\n"] {
        if { [regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack] } {
          lappend ends [list $slack $endpoint]
        }
      }
      foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
        puts "FLAT path $check [lindex $end 0] [lindex $end 1]"
      }
      report_checks -path_delay $side -format full_clock_expanded -fields { capacitance slew fanout } -digits 1
    }
  }

  if { $mode eq "func" } {
    report_port_skew [expr { $skew_share * [get_property [get_clocks clk] period] }]
  }
}

# Clock arrival at the registers on both sides of every bank port
proc report_port_skew { limit } {
  global banks

  # Every clk register, by its clock pin, at the middle of early and late
  set clock_pins [dict create]
  set register_pins [dict create]
  set total 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] || [string match fake* $cell] } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] } {
      continue
    }
    set arrival [expr { ($late + $early) / 2.0 }]
    set name [get_full_name $pin]
    dict set clock_pins $name $arrival
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] $name
    set total [expr { $total + $arrival }]
  }
  set registers [dict size $clock_pins]
  if { $registers == 0 } {
    error "no clk register has a clock arrival"
  }
  set mean [expr { $total / $registers }]

  # Launching and capturing registers of each port
  set ports 0
  set port_registers [dict create]
  set widest 0.0
  set widest_port none
  foreach bank $banks {
    foreach pattern { wr_bus[*] wr_half rq_* inject_* rst_n rs_* overflow } {
      foreach pin [get_pins -quiet $bank/$pattern] {
        if { [get_property $pin direction] eq "input" } {
          set outside [get_fanin -to $pin -flat -startpoints_only]
          set inside [get_fanout -from $pin -flat -endpoints_only]
        } else {
          set inside [get_fanin -to $pin -flat -startpoints_only]
          set outside [get_fanout -from $pin -flat -endpoints_only]
        }
        set sides {}
        foreach group [list $outside $inside] {
          set found {}
          foreach end $group {
            set name [get_full_name $end]
            if { ![dict exists $clock_pins $name] } {
              set owner [get_full_name [get_cells -of_objects $end]]
              if { ![dict exists $register_pins $owner] } {
                continue
              }
              set name [dict get $register_pins $owner]
            }
            lappend found $name
          }
          lappend sides $found
        }
        if { [llength [lindex $sides 0]] == 0 || [llength [lindex $sides 1]] == 0 } {
          continue
        }
        incr ports
        set arrivals {}
        foreach name [concat {*}$sides] {
          dict set port_registers $name 1
          lappend arrivals [dict get $clock_pins $name]
        }
        set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
        if { $spread > $widest } {
          set widest $spread
          set widest_port [get_full_name $pin]
        }
      }
    }
  }
  if { $ports == 0 } {
    error "no bank port has a register on both sides"
  }

  # Distance of each port register from the mean
  set worst 0.0
  set worst_pin none
  set over 0
  foreach name [dict keys $port_registers] {
    set distance [expr { abs([dict get $clock_pins $name] - $mean) }]
    if { $distance > $limit } {
      incr over
    }
    if { $distance > $worst } {
      set worst $distance
      set worst_pin $name
    }
  }
  puts [format "FLAT skew %.1f %.1f %s %.1f %.1f %d %d %d %.1f %s" $worst $limit $worst_pin \
    [dict get $clock_pins $worst_pin] $mean $over [dict size $port_registers] $ports $widest $widest_port]
}

if { [info exists ::env(FLAT_TIMING_SESSION)] } {
  if { [catch {
    run_session {*}$::env(FLAT_TIMING_SESSION)
  } message] } {
    puts "FLAT error [lindex [split $message "\n"] 0]"
    exit 2
  }
  puts "FLAT done"
  exit 0
}

# ==============================================================================
# Sessions, one for each corner and mode, and the verdict

proc result { name value limit verdict detail } {
  puts "$name $value limit $limit $verdict ($detail)"
}

lassign $::env(FLAT_TIMING_INPUTS) top_netlist top_spef bank_netlist bank_spef extra
if { $extra ne "" } {
  puts "flat_timing none FAIL (at most four arguments: top netlist, top SPEF, bank netlist, bank SPEF)"
  exit 2
}
foreach { name default } [list \
    top_netlist [file join $top_results 6_final.v] \
    top_spef [file join $top_results 6_final.spef] \
    bank_netlist [file join $bank_results 6_final.v] \
    bank_spef [file join $bank_results 6_final.spef]] {
  set value [set $name]
  if { $value eq "" } {
    set value $default
  }
  set $name [file normalize $value]
}

# "none" in place of the top SPEF times the top without parasitics, which a
# placed top needs while it is developed
set top_parasitics 1
if { [file tail $top_spef] eq "none" || ([lindex $::env(FLAT_TIMING_INPUTS) 1] eq "" && ![file exists $top_spef]) } {
  set top_parasitics 0
  set top_spef ""
}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef] {
  if { $file ne "" && ![file exists $file] } {
    puts "flat_timing none FAIL (missing [string map [list $repository/ {}] $file])"
    exit 2
  }
}
file mkdir $work

# One SPEF of both levels, the bank's port nets joined to the top's nets at
# each bank pin, built once for every session
set flat_spef ""
if { $top_parasitics } {
  set flat_spef [file join $work disp_top_flat.spef]
  if { [catch {
    exec timeout $session_limit python3 [file join $repository scripts spef_stitch.py] --top $top_spef \
      --block $bank_spef --instances {*}$banks --output $flat_spef 2>@1
  } stitched] } {
    puts "flat_timing none FAIL ([lindex [split [string trim $stitched] "\n"] end])"
    exit 2
  }
  puts "  [string trim $stitched]"
}

set cannot_run {}
set misses 0
foreach corner $corners {
  foreach mode $modes {
    set log [file join $work ${corner}_$mode.log]
    set ::env(FLAT_TIMING_SESSION) [list $corner $mode [list $top_netlist $flat_spef $bank_netlist $bank_spef] $work]
    set started [clock seconds]
    set status [catch {
      exec timeout $session_limit sta -no_splash -no_init -threads 3 -exit $script > $log 2>@1
    }]
    set seconds [expr { [clock seconds] - $started }]
    set shown [string map [list $repository/ {}] $log]

    set lines {}
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if { [string match "FLAT *" $line] } {
        lappend lines [lrange [regexp -all -inline {\S+} $line] 1 end]
      }
    }
    close $channel
    set done 0
    set paths { setup {} hold {} }
    foreach line $lines {
      switch -- [lindex $line 0] {
        path {
          dict lappend paths [lindex $line 1] [lrange $line 2 end]
        }
        done {
          set done 1
        }
      }
    }
    foreach line $lines {
      switch -- [lindex $line 0] {
        error {
          lappend cannot_run "$corner/$mode: [lrange $line 1 end], see $shown"
        }
        parasitics {
          lassign $line - top_unannotated bank_unannotated partial open_outputs drivers
        }
        setup -
        hold {
          lassign $line check worst total count
          set verdict [expr { $worst >= 0.0 ? "PASS" : "FAIL" }]
          result flat_${check}_slack_ps/$corner/$mode $worst 0 $verdict \
            "TNS $total ps over $count endpoints, $seconds s, see $shown"
          if { $verdict eq "FAIL" } {
            incr misses
            foreach path [dict get $paths $check] {
              puts "  [lindex $path 0] ps at [lindex $path 1]"
            }
          }
        }
        skew {
          lassign $line - worst limit pin arrival mean over registers ports widest widest_port
          set verdict [expr { $worst <= $limit ? "PASS" : "FAIL" }]
          result flat_port_skew_ps/$corner $worst $limit $verdict \
            "$pin at $arrival ps against the mean $mean ps, $over of $registers port registers over on $ports bank ports; widest port $widest_port spreads $widest ps"
          if { $verdict eq "FAIL" } {
            incr misses
          }
        }
      }
    }
    if { !$done && [llength $cannot_run] == 0 } {
      lappend cannot_run "$corner/$mode: the session stopped (status $status) after $seconds s, see $shown"
    }
    if { [info exists top_unannotated] } {
      puts "  $corner/$mode parasitics: $top_unannotated top and $bank_unannotated bank drivers unannotated,\
        $partial partially, of $drivers; $open_outputs outputs without a net not counted"
      unset top_unannotated
    }
    if { [llength $cannot_run] > 0 } {
      break
    }
  }
  if { [llength $cannot_run] > 0 } {
    break
  }
}

foreach reason $cannot_run {
  puts "flat_timing none FAIL ($reason)"
}
if { !$top_parasitics } {
  puts "flat_timing note: no top parasitics: not a sign-off result"
}
if { [llength $cannot_run] > 0 || !$top_parasitics } {
  exit 2
}
exit [expr { $misses > 0 ? 1 : 0 }]
