# Liberty copies for timing with scan_en held
# The stock clock gates give their open-gate fall arc the condition
# (ENA) + (!ENA * SE), and this OpenSTA then disables the unconditional rise
# arc wherever that condition is held at one, as scan_en holds it in shift.
# Every gated register would lose its clock, so we read copies of the SEQ
# files without that one condition on the gates' output arcs.

proc liberty_without_open_gate { liberty patched_dir } {
  file mkdir $patched_dir
  set open_condition {when : "(ENA) + (!ENA * SE)";}
  foreach index [lsearch -all $liberty *_SEQ_*] {
    set source [lindex $liberty $index]
    set channel [open $source]
    if { [file extension $source] eq ".gz" } {
      zlib push gunzip $channel
    }
    set lines [split [read $channel] "\n"]
    close $channel

    set kept {}
    set gates 0
    set dropped 0
    set in_gate 0
    set in_output 0
    set depth 0
    set timing_depth -1
    foreach line $lines {
      if { [regexp {^\s*cell\s*\(} $line] } {
        set in_gate 0
      }
      if { [string match "*clock_gating_integrated_cell*" $line] } {
        set in_gate 1
        incr gates
      }
      if { [regexp {^\s*pin\s*\(} $line] } {
        set in_output 0
      }
      if { $in_gate && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line] } {
        set in_output 1
      }
      if { $in_output && $timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
        set timing_depth $depth
      }
      if { $timing_depth >= 0 && [string trim $line] eq $open_condition } {
        incr dropped
        continue
      }
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $timing_depth >= 0 && $depth <= $timing_depth } {
        set timing_depth -1
      }
      lappend kept $line
    }
    if { $gates == 0 || $dropped != $gates } {
      error "$source: $dropped open-gate conditions dropped from $gates clock gates"
    }

    set copy [file join $patched_dir [file tail $source]]
    if { [file extension $copy] eq ".gz" } {
      set copy [file rootname $copy]
    }
    set channel [open $copy w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    lset liberty $index $copy
  }
  return $liberty
}
