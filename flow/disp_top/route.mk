# Top settings from the clock tree on

# Clock tree of RVT BUFx12f below the trunk's taps. Clusters of at most 30
# sinks within 30 um, as in the bank.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl

# Delay buffers that match the registers to the banks' insertion delay, and
# the register groups to each other
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R

# Leaves whose registers span more than this (half perimeter, um) are cut in two
export CLOCK_LEAF_SPAN = 50

# Clock gate copies behind the leaf buffers of their trees, each driving the leaf's registers
export CLOCK_LEAF_GATE = ICGx5_ASAP7_75t_R

# Timing repair after balancing (clock_balance.tcl, a stage of its own),
# against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# The stock metrics report took over ten minutes a stage on the top; each
# stage's hooks write the figures we read
export SKIP_REPORT_METRICS = 1

# Global route with the spine's layer adjustments, then repair on its
# parasitics
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_report.tcl

# Final report: the grid layers' resistance first, then timing at each corner
# with the extracted parasitics read for each
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl

# Repair works on the worst tenth of the violating endpoints
export TNS_END_PERCENT = 10
