# Top settings from the clock tree on

# Clock tree of RVT BUFx12f below the trunk's taps. Clusters of at most 16
# sinks within 20 um. The global router puts a leaf net (one that reaches
# registers) on the signal layers, M2 and M3 for short nets, at about twice
# the resistance the tree is estimated with (M5). In run T12, clusters of 30
# within 30 um gave leaf gates of 31 registers whose far pins saw up to 741
# ps of slew and 247 ps of wire delay on the global route's parasitics; the
# wire delay of a leaf grows with the square of its length.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl

# Delay buffers that match the registers to the banks' insertion delay, and
# the register groups to each other
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R

# Leaves whose registers span more than this (half perimeter, um) are cut in two
export CLOCK_LEAF_SPAN = 30

# Clock gate copies behind the leaf buffers of their trees, each driving the leaf's registers
export CLOCK_LEAF_GATE = ICGx5_ASAP7_75t_R

# Registers this near the spine's centre (um) share column 1's tree
export CLOCK_CENTRE_REACH = 75

# Buffer ahead of the ungated registers of a leaf that also drives gate copies
export CLOCK_MIXED_LEAF_BUFFER = BUFx4f_ASAP7_75t_R

# Flow slew limit (ps) on every pin for repair after the tree (clock_repair.tcl)
export DATA_SLEW_LIMIT = 200
export DATA_FANOUT_LIMIT = 0

# Buffer trees from each gate enable to its copies: at most this many loads
# a buffer (clock_balance.tcl)
export CLOCK_ENABLE_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_ENABLE_FANOUT = 8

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

# The memories' views come only inside the bank's GDS; the LEF cells of the
# fakeram and fakeregfile macros have no layout of their own at the top, and
# the merge stopped on the fakeregfile (run T12)
export GDS_ALLOW_EMPTY = fake.*
