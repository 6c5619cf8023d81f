# bandoneon-disp build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_CORES ?= 8

.PHONY: FORCE
FORCE:

# A stage runs again when the content of its inputs changes, not their dates.
# The stamp lists the stage's settings and each input's digest, and is
# rewritten only when that list changes.
define content_stamp
@mkdir -p $(@D)
@scripts/content_hash.sh '$(2)' $(1) > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ==============================================================================
# Bank partition

bank_work := $(CURDIR)/build/disp_bank
bank_results := $(bank_work)/results/asap7/disp_bank/base
bank_reports := $(bank_work)/reports/asap7/disp_bank/base
bank_stamps := $(bank_work)/stamps
bank_config := flow/disp_bank/config.mk

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# Synthesis maps no scan flops, no DFFHQx4 (which has no scan twin) and no
# SLVT, which is left to repair. After the swap the scan flops may be resized.
bank_synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
bank_dont_use := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

bank_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(bank_config) \
  WORK_HOME=$(bank_work) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(1)"

bank_rtl := $(shell sed -n 's|^ *\(disp_[a-z_0-9]*\.sv\).*|rtl/\1|p' $(bank_config))
bank_synth_inputs := $(bank_config) $(bank_rtl) constraints/disp_bank.sdc \
  flow/disp_bank/cell_report.tcl
bank_floorplan_inputs := $(bank_config) $(bank_results)/1_2_yosys.v $(bank_results)/1_synth.sdc \
  flow/disp_bank/macros.tcl flow/disp_bank/pins.tcl flow/disp_bank/pin_order.tcl \
  flow/disp_bank/tapcell.tcl flow/disp_bank/pdn.tcl flow/scripts/scan_swap.tcl
bank_place_inputs := $(bank_config) $(bank_stamps)/floorplan.sum flow/scripts/scan_stitch.tcl
bank_check_inputs := $(bank_stamps)/place.sum constraints/disp_bank.sdc \
  flow/disp_bank/place_check.tcl flow/scripts/check_floorplan.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-views
.PHONY: bank-image bank-early bank-clean

bank-synth: $(bank_stamps)/synth.done
bank-floorplan: $(bank_stamps)/floorplan.done
bank-place: $(bank_stamps)/check.done
bank-cts: $(bank_stamps)/cts.done
bank-grt: $(bank_stamps)/grt.done
bank-route: $(bank_stamps)/route.done
bank-final: $(bank_stamps)/final.done
bank-eco: $(bank_stamps)/eco.done
bank-views: $(bank_stamps)/views.done

$(bank_stamps)/synth.sum: FORCE
	$(call content_stamp,$(bank_synth_inputs),$(bank_synth_dont_use))

$(bank_stamps)/synth.done: $(bank_stamps)/synth.sum
	$(call bank_orfs,$(bank_synth_dont_use)) do-yosys-canonicalize do-yosys do-1_synth
	cat $(bank_reports)/synth_cells.txt
	touch $@

$(bank_stamps)/floorplan.sum: $(bank_stamps)/synth.done FORCE
	$(call content_stamp,$(bank_floorplan_inputs),$(bank_dont_use))

$(bank_stamps)/floorplan.done: $(bank_stamps)/floorplan.sum
	$(call bank_orfs,$(bank_dont_use)) do-floorplan
	touch $@

$(bank_stamps)/place.sum: $(bank_stamps)/floorplan.done FORCE
	$(call content_stamp,$(bank_place_inputs),$(bank_dont_use))

$(bank_stamps)/place.done: $(bank_stamps)/place.sum
	$(call bank_orfs,$(bank_dont_use)) do-place
	touch $@

# Placement checks: constraints read with errors fatal, legal cells and
# macros, connected supplies, placed timing, floorplan and scan targets
$(bank_stamps)/check.sum: $(bank_stamps)/place.done FORCE
	$(call content_stamp,$(bank_check_inputs),)

$(bank_stamps)/check.done: $(bank_stamps)/check.sum
	$(call bank_orfs,$(bank_dont_use)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/disp_bank/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call bank_orfs,$(bank_dont_use)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/disp_bank/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check_$$mode; \
	done
	$(call bank_orfs,$(bank_dont_use)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan
	touch $@

# Clock tree, memory clocks on the register tree, timing repair
bank_route_config := flow/disp_bank/route.mk
bank_cts_inputs := $(bank_config) $(bank_route_config) $(bank_stamps)/place.sum \
  constraints/disp_bank.sdc flow/disp_bank/cts_prepare.tcl flow/disp_bank/cts_repair.tcl \
  flow/disp_bank/cell_report.tcl

$(bank_stamps)/cts.sum: $(bank_stamps)/check.done FORCE
	$(call content_stamp,$(bank_cts_inputs),$(bank_dont_use))

$(bank_stamps)/cts.done: $(bank_stamps)/cts.sum
	$(call bank_orfs,$(bank_dont_use)) do-cts
	cat $(bank_reports)/4_cts_cells.txt
	touch $@

# Global route with repair, then detailed route and filler
$(bank_stamps)/grt.sum: $(bank_stamps)/cts.done FORCE
	$(call content_stamp,$(bank_config) $(bank_route_config) $(bank_stamps)/cts.sum \
	  flow/disp_bank/grt_repair.tcl,$(bank_dont_use))

$(bank_stamps)/grt.done: $(bank_stamps)/grt.sum
	$(call bank_orfs,$(bank_dont_use)) do-5_1_grt
	touch $@

$(bank_stamps)/route.sum: $(bank_stamps)/grt.done FORCE
	$(call content_stamp,$(bank_config) $(bank_route_config) $(bank_stamps)/grt.sum,$(bank_dont_use))

$(bank_stamps)/route.done: $(bank_stamps)/route.sum
	$(call bank_orfs,$(bank_dont_use)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, parasitics, report and GDS
$(bank_stamps)/final.sum: $(bank_stamps)/route.done FORCE
	$(call content_stamp,$(bank_config) $(bank_route_config) $(bank_stamps)/route.sum \
	  flow/disp_bank/image.tcl,$(bank_dont_use))

$(bank_stamps)/final.done: $(bank_stamps)/final.sum
	$(call bank_orfs,$(bank_dont_use)) do-finish
	$(call bank_orfs,$(bank_dont_use)) do-gds
	$(call bank_orfs,$(bank_dont_use)) run IMAGE_STAGE=6_final \
	  RUN_SCRIPT=$(CURDIR)/flow/disp_bank/image.tcl RUN_LOG_NAME_STEM=image_final
	touch $@

# Timing ECO on the routed database, as a flow variant of its own
bank_eco = $(call bank_orfs,$(bank_dont_use)) FLOW_VARIANT=eco

$(bank_stamps)/eco.sum: $(bank_stamps)/final.done FORCE
	$(call content_stamp,$(bank_stamps)/final.sum $(bank_route_config) constraints/disp_bank.sdc \
	  flow/disp_bank/eco_timing.tcl,$(bank_dont_use))

$(bank_stamps)/eco.done: $(bank_stamps)/eco.sum
	$(bank_eco) run RUN_SCRIPT=$(CURDIR)/flow/disp_bank/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(bank_eco) do-6_report
	$(bank_eco) do-gds
	touch $@

# Abstract of the routed bank after its ECO for the top, one corner per session
$(bank_stamps)/views.sum: $(bank_stamps)/eco.done FORCE
	$(call content_stamp,$(bank_stamps)/eco.sum flow/disp_bank/views.tcl constraints/disp_bank.sdc,)

$(bank_stamps)/views.done: $(bank_stamps)/views.sum
	for corner in slow fast typical; do \
	  $(bank_eco) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/disp_bank/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done
	touch $@

bank-image: $(bank_stamps)/check.done
	$(call bank_orfs,$(bank_dont_use)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/disp_bank/image.tcl RUN_LOG_NAME_STEM=image

bank-early: $(bank_stamps)/check.done
	signoff run signoff/disp_bank.toml --early $(bank_results)/3_place.odb --out build/disp_bank/early

bank-clean:
	rm -rf $(bank_work)

# ==============================================================================
# Top level, protocol models and continuous integration

include flow/disp_top.mk
include scripts/checks.mk

.PHONY: model ci ci-function ci-bank ci-top

# Murphi models of half ownership and the write pipeline (outside CI)
model:
	$(MAKE) -C model model

# Bench, coverage and mutants on the RTL, both levels' constraints before
# routing, and the bank through global placement with its floorplan checks.
ci: ci-function ci-bank ci-top

ci-function:
	signoff run signoff/disp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
	signoff run signoff/disp_bank.toml --only lock,design --out build/ci/bank_function

ci-bank: bank-place
	signoff run signoff/disp_bank.toml --early $(bank_results)/3_place.odb --out build/ci/bank_early

# The top is synthesized and floorplanned against the placed bank's abstract,
# so CI needs no routed bank; its floorplan check holds the banks, ports,
# spine and the register stages' regions.
ci-top: bank-placed-views
	$(MAKE) top-floorplan BANK_VIEWS_SOURCE=$(bank_work)/placed_views BANK_VIEWS_DONE=$(bank_stamps)/placed_views.done
	TOP_CHECK_STAGE=floorplan TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  openroad -no_init -exit flow/scripts/check_top_floorplan.tcl
	signoff run signoff/disp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D bank_views=build/disp_bank/placed_views --out build/ci/top_early

.PHONY: bank-placed-views
bank-placed-views: $(bank_stamps)/placed_views.done

$(bank_stamps)/placed_views.sum: $(bank_stamps)/check.done FORCE
	$(call content_stamp,$(bank_stamps)/place.sum flow/disp_bank/placed_views.tcl constraints/disp_bank.sdc,)

$(bank_stamps)/placed_views.done: $(bank_stamps)/placed_views.sum
	for corner in slow fast typical; do \
	  $(call bank_orfs,$(bank_dont_use)) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/disp_bank/placed_views.tcl RUN_LOG_NAME_STEM=placed_views_$$corner; \
	done
	touch $@

# ==============================================================================
# Sign-off of every level and the project's own checks (hours; outside CI).
# The bank signs off on its ECO database. `make -j3 signoff` runs the bank's
# sign-off beside the top's flow. Each sign-off run writes its exit status to
# build/signoff/status, so that the IR split, which reads both runs' reports,
# still runs after an open run; `signoff` then fails if any status is not 0.

.PHONY: signoff signoff-bank signoff-top signoff-scripts signoff-ir-split
.PHONY: signoff-bank-run signoff-top-run

bank_eco_results := $(bank_work)/results/asap7/disp_bank/eco
signoff_status := $(CURDIR)/build/signoff/status

signoff: signoff-bank-run signoff-top-run signoff-scripts signoff-ir-split
	@cat $(signoff_status)/disp_bank.txt $(signoff_status)/disp_top.txt
	@! grep -qv '^0 ' $(signoff_status)/disp_bank.txt $(signoff_status)/disp_top.txt

signoff-bank-run: bank-eco bank-views
	@mkdir -p $(signoff_status)
	@rm -f $(signoff_status)/disp_bank.txt
	status=0; signoff run signoff/disp_bank.toml || status=$$?; \
	  echo "$$status signoff run signoff/disp_bank.toml" > $(signoff_status)/disp_bank.txt

signoff-top-run: bank-views top-eco top-views
	@mkdir -p $(signoff_status)
	@rm -f $(signoff_status)/disp_top.txt
	status=0; signoff run signoff/disp_top.toml || status=$$?; \
	  echo "$$status signoff run signoff/disp_top.toml" > $(signoff_status)/disp_top.txt

signoff-bank: signoff-bank-run
	@! grep -qv '^0 ' $(signoff_status)/disp_bank.txt

signoff-top: signoff-top-run
	@! grep -qv '^0 ' $(signoff_status)/disp_top.txt

signoff-ir-split: signoff-bank-run signoff-top-run
	$(MAKE) check-ir-split

signoff-scripts: bank-eco top-eco
	scripts/fourstate_reset.sh
	scripts/slvt_share.tcl $(bank_eco_results)/6_final.odb
	scripts/slvt_share.tcl $(TOP_ECO_RESULTS)/6_final.odb
	scripts/scan_shift.py $(bank_eco_results)/6_final.odb
	scripts/scan_shift.py $(TOP_ECO_RESULTS)/6_final.odb --block disp_bank=$(bank_eco_results)/6_final.odb
	$(MAKE) check-flat-timing check-idle-power

# ==============================================================================
# Hand-off to chip integration: pin order, views of both levels and the
# assembled GDS. HANDOFF_BUILD may name another finished build folder, which
# is then only read, and none of the flow's stages runs for it.

.PHONY: pin-order bank-pin-order top-pin-order handoff handoff-bank handoff-top

HANDOFF_BUILD ?= $(CURDIR)/build
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_BANK_SDC ?= constraints/disp_bank.sdc
HANDOFF_TOP_SDC ?= constraints/disp_top.sdc

handoff_bank_results := $(HANDOFF_BUILD)/disp_bank/results/asap7/disp_bank/eco
handoff_bank_views := $(HANDOFF_BUILD)/disp_bank/views
handoff_top_results := $(HANDOFF_BUILD)/disp_top/results/asap7/disp_top/eco
handoff_top_views := $(HANDOFF_BUILD)/disp_top/views
handoff_corners := slow fast typical
handoff_modes := func shift

ifeq ($(HANDOFF_BUILD),$(CURDIR)/build)
handoff_bank_stage := bank-views
handoff_top_stage := top-views
endif

# Pin groups along each edge of a final database: database, run, target, report
pin_report = mkdir -p $(HANDOFF_DIR)/logs; \
  PIN_ODB=$(1) PIN_DATABASE=$(patsubst $(HANDOFF_BUILD)/%,build/%,$(1)) PIN_RUN="$(2)" \
  PIN_TARGET=$(3) PIN_REPORT=$(4).next openroad -no_init -exit flow/scripts/pin_report.tcl \
  > $(HANDOFF_DIR)/logs/$(notdir $(4)).log 2>&1 \
  || { rm -f $(4).next; tail -5 $(HANDOFF_DIR)/logs/$(notdir $(4)).log; exit 1; }; \
  mv $(4).next $(4)

# One mode's constraints written out on a final database: design, mode,
# results folder, committed SDC, extra Liberty
mode_sdc = SDC_MODE=$(2) SDC_ODB=$(3)/6_final.odb SDC_SPEF=$(3)/6_final.spef SDC_SOURCE=$(4) \
  SDC_EXTRA_LIBERTY="$(5)" SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
  SDC_SCRATCH=$(HANDOFF_DIR)/logs/liberty_SS \
  openroad -no_init -exit flow/scripts/mode_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.log 2>&1 \
  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.log; exit 1; }

pin-order: bank-pin-order top-pin-order

bank-pin-order: $(handoff_bank_stage)
	mkdir -p doc/pins
	$(call pin_report,$(handoff_bank_results)/6_final.odb,$(HANDOFF_BANK_RUN),$@,doc/pins/disp_bank.txt)

top-pin-order: $(handoff_top_stage)
	mkdir -p doc/pins
	$(call pin_report,$(handoff_top_results)/6_final.odb,$(HANDOFF_TOP_RUN),$@,doc/pins/disp_top.txt)

# Bank: the ECO database's GDS, netlist and SPEF, the views target's LEF and
# Liberty. The kit has one set of extraction rules, so each corner's SPEF is
# the same extraction, as in the top's views. The committed SDC needs the
# sign-off installation's sdc.tcl to find its budgets' reference register, so
# each mode is written out here with that register named.
handoff-bank: $(handoff_bank_stage)
	rm -rf $(HANDOFF_DIR)/disp_bank
	mkdir -p $(HANDOFF_DIR)/disp_bank $(HANDOFF_DIR)/logs
	cp $(handoff_bank_results)/6_final.gds $(HANDOFF_DIR)/disp_bank/disp_bank.gds
	cp $(handoff_bank_views)/disp_bank.lef $(HANDOFF_DIR)/disp_bank/disp_bank.lef
	cp $(handoff_bank_results)/6_final.v $(HANDOFF_DIR)/disp_bank/disp_bank.v
	for corner in $(handoff_corners); do \
	  cp $(handoff_bank_views)/disp_bank_$$corner.lib $(HANDOFF_DIR)/disp_bank/; \
	  cp $(handoff_bank_results)/6_final.spef $(HANDOFF_DIR)/disp_bank/disp_bank_$$corner.spef; \
	done
	for mode in $(handoff_modes); do \
	  $(call mode_sdc,disp_bank,$${mode},$(handoff_bank_results),$(HANDOFF_BANK_SDC),); \
	done
	$(call pin_report,$(handoff_bank_results)/6_final.odb,$(HANDOFF_BANK_RUN),handoff,$(HANDOFF_DIR)/disp_bank/disp_bank_pins.txt)

# Top: the views target's files. Its GDS already holds the eight banks' ECO
# layout (ADDITIONAL_GDS at the top's GDS step), so it is the assembled GDS,
# and it is checked against the bank's own GDS. Each mode's SDC is written out
# as the bank's is, with the bank's slow view that the top was built with.
handoff-top: handoff-bank $(handoff_top_stage)
	rm -rf $(HANDOFF_DIR)/disp_top
	mkdir -p $(HANDOFF_DIR)/disp_top $(HANDOFF_DIR)/logs
	cp $(handoff_top_views)/disp_top.gds $(HANDOFF_DIR)/disp_top/disp_top.gds
	klayout -b -rd top_gds=$(HANDOFF_DIR)/disp_top/disp_top.gds \
	  -rd bank_gds=$(HANDOFF_DIR)/disp_bank/disp_bank.gds -r flow/scripts/gds_banks.py
	cp $(handoff_top_views)/disp_top.lef $(HANDOFF_DIR)/disp_top/disp_top.lef
	cp $(handoff_top_views)/disp_top.v $(HANDOFF_DIR)/disp_top/disp_top.v
	for corner in $(handoff_corners); do \
	  cp $(handoff_top_views)/disp_top_$$corner.lib $(handoff_top_views)/disp_top_$$corner.spef \
	    $(HANDOFF_DIR)/disp_top/; \
	done
	for mode in $(handoff_modes); do \
	  $(call mode_sdc,disp_top,$${mode},$(handoff_top_results),$(HANDOFF_TOP_SDC),$(HANDOFF_BUILD)/disp_top/bank_views/disp_bank_slow.lib); \
	done
	$(call pin_report,$(handoff_top_results)/6_final.odb,$(HANDOFF_TOP_RUN),handoff,$(HANDOFF_DIR)/disp_top/disp_top_pins.txt)

handoff: handoff-bank handoff-top
	cd $(HANDOFF_DIR) && sha256sum disp_bank/* disp_top/* > SHA256SUMS
	ls -l $(HANDOFF_DIR)/disp_bank $(HANDOFF_DIR)/disp_top
