# Top level through the OpenROAD flow, results in build/disp_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 5
TOP_WORK = $(TOP_ROOT)/build/disp_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/disp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/disp_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/disp_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_VIEWS = $(TOP_WORK)/views
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/disp_top/eco

# The platform sets DONT_USE_CELLS itself, so only the command line adds to it.
# DFFHQx4 has no scan twin. Synthesis maps no SLVT and no scan flops; repair
# may use SLVT where a path needs it, and may resize the scan flops.
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The bank's views as this run sees them, copied only at synthesis, so that
# a new view never starts a synthesis in mid-flow
BANK_VIEWS_SOURCE = $(TOP_ROOT)/build/disp_bank/views
BANK_VIEWS_DONE = $(TOP_ROOT)/build/disp_bank/stamps/views.done
BANK_VIEW_FILES = disp_bank.lef disp_bank_slow.lib disp_bank_fast.lib disp_bank_typical.lib
TOP_BANK_VIEWS = $(TOP_WORK)/bank_views

# The bank's layout, merged into the top's GDS
BANK_GDS ?= $(TOP_ROOT)/build/disp_bank/results/asap7/disp_bank/eco/6_final.gds

# The flow's own steps run one at a time, also under make -j (-j1 leaves the
# job server, whose slots would run the listed steps side by side).
TOP_FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/disp_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  BANK_VIEWS=$(TOP_BANK_VIEWS) \
  BANK_GDS=$(BANK_GDS) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# Stage inputs. A stage runs again when the content of its inputs, or of the
# stage before it, changes (content_stamp in the Makefile).
top_config := flow/disp_top/config.mk
top_route_config := flow/disp_top/route.mk
top_rtl := $(shell sed -n 's|^ *\(disp_[a-z_0-9]*\.sv\).*|rtl/\1|p' $(top_config))
top_synth_inputs := $(top_config) $(top_rtl) constraints/disp_top.sdc \
  flow/disp_top/scan_swap.tcl flow/scripts/scan_swap.tcl \
  $(addprefix $(BANK_VIEWS_SOURCE)/,$(BANK_VIEW_FILES))
top_floorplan_inputs := $(top_config) $(TOP_STAMPS)/synth.sum \
  $(addprefix flow/disp_top/,geometry.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl supply_check.tcl \
    stage_regions.tcl stages.tcl)
top_place_inputs := $(top_config) $(TOP_STAMPS)/floorplan.sum flow/scripts/scan_stitch.tcl \
  flow/scripts/check_top_floorplan.tcl flow/disp_top/stage_regions.tcl \
  $(addprefix flow/disp_top/,place.tcl detail_place.tcl repair_place.tcl timing_report.tcl constraint_check.tcl)
top_cts_inputs := $(top_config) $(top_route_config) $(TOP_STAMPS)/place.sum constraints/disp_top.sdc \
  $(addprefix flow/disp_top/,clock_trunk.tcl clock_balance.tcl bank_clock.tcl clock_repair.tcl clock_freeze.tcl clock_report.tcl timing_report.tcl)
top_grt_inputs := $(top_config) $(top_route_config) $(TOP_STAMPS)/cts.sum \
  $(addprefix flow/disp_top/,global_route.tcl global_route_report.tcl clock_report.tcl congestion_map.tcl timing_report.tcl endpoint_classes.tcl grt_repair.tcl \
    clock_rebalance.tcl bank_clock.tcl geometry.tcl grt_setup_repair.tcl hold_insert.tcl clock_freeze.tcl)
top_route_inputs := $(top_config) $(top_route_config) $(TOP_STAMPS)/grt.sum
top_final_inputs := $(top_config) $(top_route_config) $(TOP_STAMPS)/route.sum $(BANK_GDS) \
  $(addprefix flow/disp_top/,final_report.tcl final_timing.tcl clock_report.tcl)
top_eco_inputs := $(TOP_STAMPS)/final.sum $(top_route_config) constraints/disp_top.sdc \
  flow/disp_top/eco_timing.tcl flow/disp_top/eco_route.tcl flow/disp_top/clock_freeze.tcl \
  flow/disp_top/global_route.tcl
top_views_inputs := $(TOP_STAMPS)/eco.sum constraints/disp_top.sdc flow/disp_top/views.tcl
top_image_inputs := $(TOP_STAMPS)/final.sum flow/disp_top/layout_image.tcl flow/disp_top/layout_image.py

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-views
.PHONY: top-check top-congestion top-image top-placed-image top-clean top-ir-probe

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-eco: $(TOP_STAMPS)/eco.done
top-views: $(TOP_STAMPS)/views.done
top-image: $(TOP_STAMPS)/image.done

# Synthesis, then the scan swap on the synthesized database
$(TOP_STAMPS)/synth.sum: $(BANK_VIEWS_DONE) FORCE
	$(call content_stamp,$(top_synth_inputs),$(TOP_SYNTH_DONT_USE))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	mkdir -p $(TOP_BANK_VIEWS)
	cp $(addprefix $(BANK_VIEWS_SOURCE)/,$(BANK_VIEW_FILES)) $(TOP_BANK_VIEWS)/
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	test $(TOP_RESULTS)/1_synth.scan -nt $(TOP_RESULTS)/1_synth.odb
	touch $@

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.done FORCE
	$(call content_stamp,$(top_floorplan_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum
	$(TOP_FLOW) do-floorplan
	touch $@

# Placement and its repair. The tree starts from the repaired placement.
TOP_CHECK = TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
  openroad -no_init -exit $(TOP_ROOT)/flow/scripts/check_top_floorplan.tcl \
  > $(TOP_REPORTS)/check_top_floorplan.txt 2>&1; \
  status=$$?; cat $(TOP_REPORTS)/check_top_floorplan.txt; exit $$status

$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/floorplan.done FORCE
	$(call content_stamp,$(top_place_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK)
	touch $@

top-check:
	$(TOP_CHECK)

# Clock trunk and tree, bank and register clocks matched, timing repair
$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.done FORCE
	$(call content_stamp,$(top_cts_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum
	$(TOP_FLOW) do-4_1_cts
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/clock_balance.tcl \
	  RUN_LOG_NAME_STEM=4_2_clock_balance
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/clock_repair.tcl \
	  RUN_LOG_NAME_STEM=4_3_clock_repair
	cp $(TOP_RESULTS)/4_3_clock_repair.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_3_clock_repair.sdc $(TOP_RESULTS)/4_cts.sdc
	touch $@

# Global route with repair
$(TOP_STAMPS)/grt.sum: $(TOP_STAMPS)/cts.done FORCE
	$(call content_stamp,$(top_grt_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/grt_setup_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_setup_repair
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_before_repair.odb
	cp $(TOP_RESULTS)/5_1_grt_repair.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/5_1_grt_repair.sdc $(TOP_RESULTS)/5_1_grt.sdc
	touch $@

# Detailed route and filler
$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/grt.done FORCE
	$(call content_stamp,$(top_route_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, parasitics, timing at each corner, GDS with the banks merged
$(TOP_STAMPS)/final.sum: $(TOP_STAMPS)/route.done FORCE
	$(call content_stamp,$(top_final_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	touch $@

# Timing ECO on the routed database, as a flow variant of its own, with its
# own final report and GDS
TOP_ECO = $(TOP_FLOW) FLOW_VARIANT=eco

$(TOP_STAMPS)/eco.sum: $(TOP_STAMPS)/final.done FORCE
	$(call content_stamp,$(top_eco_inputs),$(TOP_DONT_USE))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	$(TOP_ECO) do-6_report
	$(TOP_ECO) do-gds
	touch $@

# Hand-off views of the ECO database: GDS, abstract LEF, netlist, SDC, and
# Liberty and SPEF for each corner, one corner a session
$(TOP_STAMPS)/views.sum: $(TOP_STAMPS)/eco.done FORCE
	$(call content_stamp,$(top_views_inputs),)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.sum
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  $(TOP_ECO) run CORNERS=$$corner TOP_VIEWS=$(TOP_VIEWS) \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/disp_top.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS)/disp_top.v
	cp $(TOP_ROOT)/constraints/disp_top.sdc $(TOP_VIEWS)/disp_top.sdc
	ls -l $(TOP_VIEWS)
	touch $@

# Global-route congestion map of the placed top
top-congestion:
	TOP_STAGE=3_6_place_repair_timing $(TOP_FLOW) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# Pictures of the placed and the routed top
TOP_PICTURE = TOP_ODB=$(TOP_RESULTS)/$(1).odb TOP_BOXES=$(TOP_REPORTS)/$(1)_boxes.txt \
  openroad -no_init -exit $(TOP_ROOT)/flow/disp_top/layout_image.tcl; \
  TOP_BOXES=$(TOP_REPORTS)/$(1)_boxes.txt TOP_PICTURE=$(TOP_REPORTS)/$(1).png TOP_PICTURE_WIDTH=$(2) \
  klayout -b -r $(TOP_ROOT)/flow/disp_top/layout_image.py

top-placed-image:
	$(call TOP_PICTURE,3_6_place_repair_timing,1800)

$(TOP_STAMPS)/image.sum: $(TOP_STAMPS)/final.done FORCE
	$(call content_stamp,$(top_image_inputs),)

$(TOP_STAMPS)/image.done: $(TOP_STAMPS)/image.sum
	$(call TOP_PICTURE,6_final,720)
	ls -l $(TOP_REPORTS)/6_final.png
	touch $@

top-clean:
	rm -rf $(TOP_WORK)

# Static IR estimate of the placed top (flow/disp_top/ir_probe.tcl). The
# bank's power is its own sign-off run's; the spine's is the routed T12's
# standard-cell workload power less the eight banks' cells.
TOP_IR_BANK_MW ?= 37.7
TOP_IR_SPINE_MW ?= 120
top-ir-probe:
	mkdir -p $(TOP_REPORTS)/ir_probe
	PROBE_ODB=3_place.odb PROBE_OUT=$(TOP_REPORTS)/ir_probe \
	  BANK_MW=$(TOP_IR_BANK_MW) SPINE_MW=$(TOP_IR_SPINE_MW) \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/disp_top/ir_probe.tcl RUN_LOG_NAME_STEM=3_ir_probe
	grep -E "^Net|Worstcase IR|Percentage" $(TOP_LOGS)/3_ir_probe.log
