# Track usage of the spine from route guides, as a map in percent

# Wires per bin from the route guides, against the bin's tracks. A guide is one
# global-route cell wide, so it stands for one wire along its layer's direction.
set bin_width 25.0
set bin_height 5.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr { int(ceil([$die dx] / $micron / $bin_width)) }]
set rows [expr { int(ceil([$die dy] / $micron / $bin_height)) }]

set horizontal { M2 M4 M6 }
set vertical { M3 M5 M7 }
array set wires {}
set file [open $guides r]
while { [gets $file line] >= 0 } {
  if { [llength $line] != 5 } {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  set x1 [expr { $x1 / double($micron) }]
  set x2 [expr { $x2 / double($micron) }]
  set y1 [expr { $y1 / double($micron) }]
  set y2 [expr { $y2 / double($micron) }]
  if { $layer in $horizontal } {
    set row [expr { int(($y1 + $y2) / 2 / $bin_height) }]
    for { set column [expr { int($x1 / $bin_width) }] } \
        { $column <= int($x2 / $bin_width) && $column < $columns } { incr column } {
      set low [expr { max($x1, $column * $bin_width) }]
      set high [expr { min($x2, ($column + 1) * $bin_width) }]
      if { $high > $low } {
        set key horizontal,$row,$column
        set wires($key) [expr { [info exists wires($key)] ? $wires($key) : 0.0 }]
        set wires($key) [expr { $wires($key) + ($high - $low) / $bin_width }]
      }
    }
  } elseif { $layer in $vertical } {
    set column [expr { int(($x1 + $x2) / 2 / $bin_width) }]
    for { set row [expr { int($y1 / $bin_height) }] } \
        { $row <= int($y2 / $bin_height) && $row < $rows } { incr row } {
      set low [expr { max($y1, $row * $bin_height) }]
      set high [expr { min($y2, ($row + 1) * $bin_height) }]
      if { $high > $low } {
        set key vertical,$row,$column
        set wires($key) [expr { [info exists wires($key)] ? $wires($key) : 0.0 }]
        set wires($key) [expr { $wires($key) + ($high - $low) / $bin_height }]
      }
    }
  }
}
close $file

# Tracks a bin offers on each direction's layers
set horizontal_tracks 0.0
foreach layer $horizontal {
  set pitch [expr { [[[ord::get_db_tech] findLayer $layer] getPitch] / double($micron) }]
  set horizontal_tracks [expr { $horizontal_tracks + $bin_height / $pitch }]
}
set vertical_tracks 0.0
foreach layer $vertical {
  set pitch [expr { [[[ord::get_db_tech] findLayer $layer] getPitch] / double($micron) }]
  set vertical_tracks [expr { $vertical_tracks + $bin_width / $pitch }]
}

set map [open $map_file w]
foreach direction { horizontal vertical } tracks [list $horizontal_tracks $vertical_tracks] {
  puts $map "Guide usage of $direction tracks (percent), 25 um columns, 5 um rows, north at the top"
  for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
    set line [format "%6.1f " [expr { $row * $bin_height }]]
    for { set column 0 } { $column < $columns } { incr column } {
      set key $direction,$row,$column
      if { [info exists wires($key)] } {
        append line [format "%4.0f" [expr { 100.0 * $wires($key) / $tracks }]]
      } else {
        append line "   ."
      }
    }
    puts $map $line
  }
  puts $map ""
}
close $map
puts "Congestion map in $map_file"
