# Insertion delay of the bank's clock pin at a corner, from its timing view
proc bank_insertion { corner master pin } {
  set key "[string toupper $corner]_LIB_FILES"
  foreach file $::env($key) {
    if { [file extension $file] ne ".lib" } {
      continue
    }
    set stream [open $file r]
    set text [read $stream]
    close $stream
    if { ![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text] } {
      continue
    }
    regexp {time_unit\s*:\s*"1([pn]s)"} $text -> unit
    set start [regexp -inline -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text]
    set start [lindex $start 0 0]
    set start [string first max_clock_tree_path $text $start]
    regexp -start $start {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
      $text -> value
    return [expr { $value * ($unit eq "ps" ? 1e-12 : 1e-9) }]
  }
  error "no timing view of $master at corner $corner"
}
