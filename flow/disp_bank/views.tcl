# Routed abstract of the bank for the top: LEF and one corner's Liberty
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Committed constraints against the built tree, without the clock port's
# driving cell
set ::env(BANK_TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics after the loads, which would otherwise be timed wrongly
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model holds the register side of every port. The top adds its own
# source latency, so none is counted here.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views $::env(WORK_HOME)/views
file mkdir $views
set liberty $views/disp_bank_$corner.lib
write_timing_model -scene $corner $liberty

# Slew limit on every input pin
# write_timing_model gives the pins no max_transition, so the top's repair
# never saw a slow edge at a far bank pin (630 ps in run T13). The limit is
# the cells' own default in the kit's Liberty, 320 ps.
set input_slew_limit 320
set stream [open $liberty r]
set text [read $stream]
close $stream
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;" text]
if { $count == 0 } {
  error "views: no input pin found in $liberty"
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "views: max_transition $input_slew_limit ps on $count input pins"
write_abstract_lef -bloat_occupied_layers $views/disp_bank.lef
puts "views: $liberty and disp_bank.lef"
