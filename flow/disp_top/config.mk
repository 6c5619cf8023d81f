# Top level: spine logic around eight hardened banks

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
BANK_VIEWS ?= $(PROJECT_DIR)/build/disp_bank/views
BANK_GDS ?= $(PROJECT_DIR)/build/disp_bank/results/asap7/disp_bank/eco/6_final.gds
export PROJECT_DIR

export DESIGN_NAME = disp_top
export DESIGN_NICKNAME = disp_top
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  disp_pkg.sv \
  disp_clock_gate.sv \
  disp_sync.sv \
  disp_reset_sync.sv \
  disp_reset_pipeline.sv \
  disp_saturating_counter.sv \
  disp_lane_phase.sv \
  disp_route_store.sv \
  disp_lane_port.sv \
  disp_lane.sv \
  disp_histogram.sv \
  disp_segment_scan.sv \
  disp_segment_table.sv \
  disp_rank.sv \
  disp_half_control.sv \
  disp_crossbar.sv \
  disp_write_relay.sv \
  disp_read_relay.sv \
  disp_read_control.sv \
  disp_reg_bridge.sv \
  disp_registers.sv \
  disp_top.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/disp_top.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# RVT first, so flops and clock buffers are RVT. Synthesis leaves out SLVT
# (disp_top.mk), which repair takes only where a path needs it.
export ASAP7_USE_VT = RVT LVT SLVT

# Banks as hardened abstracts, and their layout for the GDS
export ADDITIONAL_LEFS = $(BANK_VIEWS)/disp_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/disp_bank_slow.lib
export ADDITIONAL_GDS = $(BANK_GDS)

# Timing corners after synthesis, each with the banks' own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/disp_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/disp_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/disp_bank_typical.lib

# Floorplan
export BANK_CHANNEL = 10
# The spine's height follows its busiest section. Half the tracks of M4 and
# M6 give 18.2 wires a micron; about 3,900 wires cross at x = 350 um once
# the segment table's read word is counted beside the stages' buses
# (design review R14), so the spine is 214 um; the specification derives it
export SPINE_HEIGHT = 214
export SPINE_END_MARGIN = 20
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M7

# Scan flops replace plain ones on the synthesized database; synchronizers stay out
export SCAN_ENABLE = scan_en
export SCAN_EXCLUDE = *_sync.*

# Banks, rows and power grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# Spine register stages fixed in their regions, then the supply check
export POST_PDN_TCL = $(TOP_FLOW_DIR)/stages.tcl

# Placement
# The placer packed the rank, histogram and segment units at the 0.35 target
# (32% of the spine's area at x = 250 to 350 um, 2 to 7% beside it), and the
# global route there needed 81% of the horizontal tracks. A lower target
# spreads them along the empty spine.
export PLACE_DENSITY = 0.22
export GPL_TIMING_DRIVEN = 1

# The spine's congestion is in its buses, not in cell density, and the placer
# diverged (GPL-0305) after its routability passes at 10% utilization
export GPL_ROUTABILITY_DRIVEN = 0

# Chains stitched after global placement: fourteen on clk, one on reg_clk
export SCAN_CHAINS = \
  clk:scan_in[16]:scan_out[16] clk:scan_in[17]:scan_out[17] \
  clk:scan_in[18]:scan_out[18] clk:scan_in[19]:scan_out[19] \
  clk:scan_in[20]:scan_out[20] clk:scan_in[21]:scan_out[21] \
  clk:scan_in[22]:scan_out[22] clk:scan_in[23]:scan_out[23] \
  clk:scan_in[24]:scan_out[24] clk:scan_in[25]:scan_out[25] \
  clk:scan_in[26]:scan_out[26] clk:scan_in[27]:scan_out[27] \
  clk:scan_in[28]:scan_out[28] clk:scan_in[29]:scan_out[29] \
  reg_clk:scan_in[30]:scan_out[30]

# Hooks after each placement step
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/repair_place.tcl

# Clock tree, routing and finishing, in a file of their own so that a change
# there leaves synthesis and placement standing
include $(TOP_FLOW_DIR)/route.mk

# Grid layers' resistance for the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
