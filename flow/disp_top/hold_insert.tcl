# Hold repair by delay buffers ahead of the failing endpoint's own pin.
#
# Stock hold repair (repair_timing -hold) took about 0.45 s an endpoint on the
# top's global route and had not finished after 3,680 endpoints (50 minutes):
# it first spent its moves on scan inputs that it could not mend, since the
# flow's constraints time the scan path at the functional period. Here each
# endpoint that misses hold (by less than HOLD_SLACK_MARGIN ps, at any corner)
# gets a chain of CLOCK_DELAY_BUFFER cells inserted ahead of its own pin, so
# that no other path through the driver's net is slowed:
#  - a scan input (SI) takes the chain its worst corner asks for: sign-off
#    times scan paths only in shift mode, at a period of 10 ns;
#  - any other pin of a cell takes as many stages as its setup slack at the
#    slow corner allows, and is counted where that is none;
#  - top-level ports are left alone.
# A stage is taken as 25 ps at the slow corner and 11 ps at the fast one (a
# BUFx2 with one load, as in the tree's delay chains). Each round inserts,
# legalizes and routes the new nets incrementally, and times again.
proc hold_insert { rounds } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin $::env(HOLD_SLACK_MARGIN)
  set stage_delay [dict create slow 25.0 fast 11.0]
  set slow_stage [dict get $stage_delay slow]
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set need [dict create]
    set pins [dict create]
    set ports 0
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if { [get_property $pin is_port] } {
          incr ports
          continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path_end slack]
        set stages [expr { int(ceil(($margin - $slack) / [dict get $stage_delay $corner])) }]
        if { ![dict exists $need $name] || [dict get $need $name] < $stages } {
          dict set need $name $stages
          dict set pins $name $pin
        }
      }
    }
    set scan 0
    set limited 0
    set blocked 0
    set chains [dict create]
    dict for {name stages} $need {
      if { ![string match */SI $name] } {
        set setup [get_property [dict get $pins $name] slack_max]
        set allowed [expr { $setup eq "INF" ? $stages : int(floor($setup / $slow_stage)) }]
        if { $allowed <= 0 } {
          incr blocked
          continue
        }
        if { $allowed < $stages } {
          incr limited
          set stages $allowed
        }
      } else {
        incr scan
      }
      dict set chains $name $stages
    }
    puts "hold_insert: round $round, [dict size $chains] pins to delay ($scan scan inputs,\
      $limited limited by setup), $blocked without setup slack, $ports ports"
    if { [dict size $chains] == 0 } {
      break
    }
    global_route -start_incremental
    # The new buffers are timed on placement estimates until their nets are routed
    estimate_parasitics -placement
    dict for {name stages} $chains {
      set pin [dict get $pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
      for { set stage 0 } { $stage < $stages } { incr stage } {
        incr added
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [list $pin] \
          -location $location -buffer_name hold_delay_$added -net_name hold_delay_net_$added
      }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "hold_insert: round $round, $added buffers so far"
    report_worst_slack -min -digits 1
  }
  return $added
}
