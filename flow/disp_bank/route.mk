# Bank partition settings from the clock tree on

# Clock tree of LVT BUFx12f. Clusters of at most 30 sinks within 20 um: at
# 30 um two leaf nets of the ungated registers took sinks on both sides of
# the map and gave 147 ps of clock slew at the typical corner.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl

# Timing repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export BANK_SDC = $(SDC_FILE)

# Repair sees the slow and the fast corner in one session. The hold margin
# leaves about 5 ps at sign-off, which read hold 7 ps worse than the flow,
# for flat timing to take. The setup margin keeps delay cells for the fast
# corner from taking what the slow corner needs.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# Slew and capacitance repaired 20% inside the Liberty limits, since routed
# wires came out longer than the global route's
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Slew and hold once more at global route, after the stock repair
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_repair.tcl
