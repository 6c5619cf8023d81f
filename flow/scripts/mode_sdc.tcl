# One mode's constraints written out against a final database
# Run as: SDC_MODE=func SDC_ODB=6_final.odb SDC_SPEF=6_final.spef SDC_SOURCE=design.sdc \
#   SDC_EXTRA_LIBERTY="bank_slow.lib" SDC_OUT=design_func.sdc openroad -no_init -exit mode_sdc.tcl

foreach name { SDC_MODE SDC_ODB SDC_SPEF SDC_SOURCE SDC_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "mode_sdc: $name is not set"
  }
}

# Standard cells of every threshold voltage at the slow corner, the memories'
# only view and any hardened block's own slow view
set library_dir [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] \
  platforms asap7 lib NLDM]
set liberty {}
foreach vt { R L SL } {
  foreach { group stamp } { AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120 } {
    lappend liberty {*}[glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib*]]
  }
}
lappend liberty [file join $library_dir fakeram7_64x256.lib] [file join $library_dir fakeregfile_128x64.lib]
if { [info exists ::env(SDC_EXTRA_LIBERTY)] } {
  lappend liberty {*}$::env(SDC_EXTRA_LIBERTY)
}
foreach file [concat $liberty $::env(SDC_ODB) $::env(SDC_SPEF) $::env(SDC_SOURCE)] {
  if { ![file exists $file] } {
    error "mode_sdc: no file $file"
  }
}
# Without the clock gates' open-gate condition, which with scan_en held
# would take the gated registers' clock away in shift mode
source [file join [file dirname [file normalize [info script]]] .. .. scripts open_gate_liberty.tcl]
# The patched copies go to SDC_SCRATCH, and beside the SDC without it
if { [info exists ::env(SDC_SCRATCH)] } {
  set scratch $::env(SDC_SCRATCH)
} else {
  set scratch [file join [file dirname [file normalize $::env(SDC_OUT)]] liberty_SS]
}
set liberty [liberty_without_open_gate $liberty $scratch]
foreach file $liberty {
  read_liberty $file
}

read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# The committed constraints pick their mode from SIGNOFF_MODE and count port
# budgets from the register nearest the mean clock arrival, which needs the
# built tree; the written file names that register as the reference pin.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
puts "mode_sdc: $::env(SDC_MODE) constraints in $::env(SDC_OUT)"
