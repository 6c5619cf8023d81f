# Top-level constraints, in ps and fF

# Sign-off names the mode. The flow times the func periods with scan_en and
# test_mode left free, so that shift paths get hold repair along with the
# functional ones.
set mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}
if { $mode ni { func shift flow } } {
  error "disp_top.sdc: unknown mode $mode"
}

# Clocks
if { $mode eq "shift" } {
  set core_period 10000.0
  set register_period 10000.0
} else {
  set core_period 888.0
  set register_period 4000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27.0 [get_clocks { clk reg_clk }]
set_clock_uncertainty -hold 8.0 [get_clocks { clk reg_clk }]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
if { $mode eq "func" } {
  # Functional mode: every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}
if { $mode eq "shift" } {
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: resets come straight from their pins
  set_case_analysis 1 [get_ports test_mode]
}

# Port groups
set lane_inputs [get_ports {
  lane*_valid lane*_route lane*_token[*] lane*_expert0[*] lane*_expert1[*]
  lane*_gate0[*] lane*_gate1[*] lane*_data[*]
}]
set lane_outputs [get_ports lane*_ready]
set read_inputs [get_ports { rd_req_valid rd_req_op[*] rd_req_row[*] }]
set read_outputs [get_ports {
  rd_req_ready rd_valid rd_op[*] rd_first rd_data[*] rd_map[*] rd_error
}]
set register_inputs [get_ports { reg_req reg_write reg_addr[*] reg_wdata[*] }]
set register_outputs [get_ports { reg_ack reg_rdata[*] }]
set core_test_inputs [get_ports { scan_en test_mode scan_in[29:0] }]
set core_test_outputs [get_ports { scan_out[29:0] }]
set register_test_inputs [get_ports { scan_in[30] }]
set register_test_outputs [get_ports { scan_out[30] }]
set core_reset [get_ports rst_n]
set register_reset [get_ports reg_rst_n]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat \
  $lane_inputs $read_inputs $register_inputs \
  $core_test_inputs $register_test_inputs $core_reset $register_reset]
# The top's timing views are written without the clocks' driver, which the
# model would otherwise count into every arc
if { ![info exists ::env(TOP_TIMING_VIEWS)] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports { clk reg_clk }]
}
set_load 5.0 $lane_outputs
set_load 10.0 $read_outputs
set_load 5.0 $register_outputs
set_load 5.0 $core_test_outputs
set_load 5.0 $register_test_outputs

# Port budgets, counted from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_boundary [at_mean_arrival clk]
set register_boundary [at_mean_arrival reg_clk]

# Token lanes, clk
if { $mode eq "shift" } {
  set lane_budget [expr { 0.3 * $core_period }]
} else {
  set lane_budget 360.0
}
set_input_delay {*}$core_boundary -max $lane_budget $lane_inputs
set_input_delay {*}$core_boundary -min 0.0 $lane_inputs
set_output_delay {*}$core_boundary -max $lane_budget $lane_outputs
set_output_delay {*}$core_boundary -min 0.0 $lane_outputs

# Read port, clk
if { $mode eq "shift" } {
  set read_budget [expr { 0.3 * $core_period }]
} else {
  set read_budget 400.0
}
set_input_delay {*}$core_boundary -max $read_budget $read_inputs
set_input_delay {*}$core_boundary -min 0.0 $read_inputs
set_output_delay {*}$core_boundary -max $read_budget $read_outputs
set_output_delay {*}$core_boundary -min 0.0 $read_outputs

# Register port, reg_clk
if { $mode eq "shift" } {
  set register_budget [expr { 0.3 * $register_period }]
} else {
  set register_budget 2000.0
}
set_input_delay {*}$register_boundary -max $register_budget $register_inputs
set_input_delay {*}$register_boundary -min 0.0 $register_inputs
set_output_delay {*}$register_boundary -max $register_budget $register_outputs
set_output_delay {*}$register_boundary -min 0.0 $register_outputs

# Scan and test ports at 30% of their clock's period
set core_test_budget [expr { 0.3 * $core_period }]
set register_test_budget [expr { 0.3 * $register_period }]
set_input_delay {*}$core_boundary -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_boundary -min 0.0 $core_test_inputs
set_output_delay {*}$core_boundary -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_boundary -min 0.0 $core_test_outputs
set_input_delay {*}$register_boundary -max $register_test_budget $register_test_inputs
set_input_delay {*}$register_boundary -min 0.0 $register_test_inputs
set_output_delay {*}$register_boundary -max $register_test_budget $register_test_outputs
set_output_delay {*}$register_boundary -min 0.0 $register_test_outputs

# Reset ports at 30% of their clock's period, from the clock's edge at the
# pin. A reset pin has no relation to the tree, and its paths are bounded
# below with clock latency left out, which a reference pin's arrival (880 ps
# at SS after the tree) would otherwise add to the pin's own delay.
set_input_delay -clock clk -max $core_test_budget $core_reset
set_input_delay -clock clk -min 0.0 $core_reset
set_input_delay -clock reg_clk -max $register_test_budget $register_reset
set_input_delay -clock reg_clk -min 0.0 $register_reset

# Crossings between clk and reg_clk. Each is bounded by one core period with
# clock latency left out, and has no hold check, because its two ends share no
# clock edges. The request and acknowledge levels enter two-flop synchronizers.
# The held request fields and the read data stay stable from before their level
# is raised until after it is seen, so one core period on their wires keeps
# them well inside the synchronizer's two edges.
set crossing_bound $core_period
set request_level [get_cells u_reg_bridge.request_level*]
set request_sync [get_cells u_reg_bridge.u_request_sync.stage1*]
set ack_level [get_cells u_reg_bridge.core_ack*]
set ack_sync [get_cells u_reg_bridge.u_ack_sync.stage1*]
set held_request [get_cells {
  u_reg_bridge.held_write* u_reg_bridge.held_address* u_reg_bridge.held_data*
}]
set request_copy [get_cells { u_reg_bridge.write* u_reg_bridge.address* }]
set read_hold [get_cells u_reg_bridge.read_hold*]
set read_copy [get_cells u_reg_bridge.reg_rdata*]

# Request level into the clk synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $request_level -to $request_sync
# No common edge with reg_clk
set_false_path -hold -from $request_level -to $request_sync

# Acknowledge level into the reg_clk synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $ack_level -to $ack_sync
# No common edge with clk
set_false_path -hold -from $ack_level -to $ack_sync

# Held address, data and direction, copied once the request level is seen
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to $request_copy
# No common edge with reg_clk
set_false_path -hold -from $held_request -to $request_copy

# Read data, copied once the acknowledge level is seen
set_max_delay -ignore_clock_latency $crossing_bound -from $read_hold -to $read_copy
# No common edge with clk
set_false_path -hold -from $read_hold -to $read_copy

# Scan ports carry data only in shift, whose 10 ns period leaves 7 ns after
# their 30% budget. At the functional periods they are bounded by that, since
# a bank's view times its scan inputs whatever scan_en holds. The flow also
# leaves scan_en and test_mode free; they change only with the clocks stopped
# or at the shift period, so it bounds them alike. Sign-off's func mode holds
# both by case analysis.
if { $mode ne "shift" } {
  set shift_bound 7000.0
  # Scan inputs, shift timing only
  set_max_delay $shift_bound -from [get_ports { scan_in[*] }]
}

# In func the scan outputs are held low by scan_en, so only the flow, which
# leaves scan_en free, sees paths to them.
if { $mode eq "flow" } {
  # Scan outputs, shift timing only
  set_max_delay $shift_bound -to [get_ports { scan_out[*] }]
  # Mode pins, static in use
  set_max_delay $shift_bound -from [get_ports { scan_en test_mode }]
}

# Asynchronous resets. Each pin is released into a two-flop synchronizer of its
# own clock and, with test_mode high, drives the reset network directly. Its
# paths are bounded by one period of that clock with latency left out, and have
# no hold check, because the pin changes with no relation to either clock.

# Core reset pin, bounded by one clk period
set_max_delay -ignore_clock_latency $core_period -from $core_reset
# Asserted and released with no relation to clk
set_false_path -hold -from $core_reset
# Register-port reset pin, bounded by one reg_clk period
set_max_delay -ignore_clock_latency $register_period -from $register_reset
# Asserted and released with no relation to reg_clk
set_false_path -hold -from $register_reset
