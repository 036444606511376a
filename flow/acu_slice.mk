# acu_slice through placement, included by the top Makefile

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_DEFAULT_GOAL := $(.DEFAULT_GOAL)
SLICE_WORK := $(SLICE_ROOT)/build/acu_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/acu_slice/base
export FLOW_HOME ?= /opt/orfs/flow

# Detailed routing repeats exactly only at a fixed thread count.
SLICE_THREADS ?= 8

# The platform sets DONT_USE_CELLS after the design's config, so the list goes
# on the command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
# The flow's own makefile is not safe to run in parallel, so it runs alone under 'make ci'.
SLICE_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_ROOT)/flow/acu_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  $(if $(SLICE_RTL),SLICE_RTL='$(SLICE_RTL)')
SLICE_CHECK = cd $(SLICE_ROOT) && \
  SLICE_VARS=$(SLICE_WORK)/objects/asap7/acu_slice/base/vars.tcl \
  SLICE_SDC='flow/acu_slice/shift.sdc flow/acu_slice/func.sdc' \
  SLICE_TARGETS=flow/acu_slice/targets.cfg
SLICE_OPENROAD = openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit

.PHONY: slice-synth slice-gpl slice-place slice-check slice-views slice-cts slice-final slice-final-views slice-route-image

# slice-synth: synthesis of acu_slice; the cell count is in reports/.../synth_stat.txt
slice-synth:
	$(SLICE_ORFS) synth

# slice-gpl: floorplan, scan swap, global placement and chains, then both checks (CI)
slice-gpl:
	$(SLICE_ORFS) 3_3_place_gp vars
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_OPENROAD) flow/scripts/check_place.tcl
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_OPENROAD) flow/scripts/check_targets.tcl

# slice-place: through detailed placement, both checks, the placed timing (place_timing.rpt) and a PNG
slice-place:
	$(SLICE_ORFS) place vars
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_LEGAL=1 $(SLICE_OPENROAD) flow/scripts/check_place.tcl
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_LEGAL=1 $(SLICE_OPENROAD) flow/scripts/check_targets.tcl
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=flow/acu_slice/func.sdc \
	  $(SLICE_OPENROAD) flow/scripts/report_place_timing.tcl > $(SLICE_WORK)/place_timing.rpt
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_IMAGE=$(SLICE_WORK)/acu_slice_place.png \
	  QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) flow/scripts/layout_image.tcl

# slice-cts: clock tree, with timing repair against the built tree
slice-cts: slice-place
	$(SLICE_ORFS) cts

# slice-final: global and detailed routing, fill, final report and GDS, then the ECO, whose variant is the
# slice's final layout (SLICE_FINAL_RESULTS)
slice-final: slice-cts
	$(SLICE_ORFS) finish
	$(MAKE) --no-print-directory -C $(SLICE_ROOT) slice-eco

# slice-eco: scripted ECO on the routed slice as the flow variant eco, in two rounds of threshold-voltage swaps with
# the final report after each (no new wiring). The first works on setup and data slew. The second starts from the
# first's extraction, swaps with a smaller hold guard, slows cells on paths under 2 ps of hold where setup has 20 ps
# of room, and swaps for setup once more. Then the GDS and a readout of each mode and corner in a session of its
# own, as the sign-off command times them.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/acu_slice/eco
SLICE_ECO_REPORTS = $(SLICE_WORK)/reports/asap7/acu_slice/eco
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=eco
SLICE_FINAL_RESULTS = $(SLICE_ECO_RESULTS)
.PHONY: slice-eco slice-eco-readout slice-eco-buffers
slice-eco:
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO_RESULTS)/
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SDC=$(SLICE_ROOT)/flow/acu_slice/func.sdc
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt2 ECO_SDC=$(SLICE_ROOT)/flow/acu_slice/func.sdc \
	  ECO_SOURCE=self ECO_HOLD_GUARD_PS=3 ECO_HOLD_TARGET_PS=2 ECO_SETUP_ROOM_PS=20
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(SLICE_ROOT) slice-eco-readout

slice-eco-readout:
	for mode in func shift; do for corner in slow fast; do \
	  $(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_readout_$${mode}_$${corner} \
	    ECO_REPORT_CORNER=$$corner ECO_REPORT_SDC=$(SLICE_ROOT)/flow/acu_slice/$$mode.sdc || exit 1; \
	done; done
	cat $(SLICE_ECO_REPORTS)/eco_readout_*.txt

# slice-eco-buffers: new buffers for slew and hold on the ECO layout, with the changed nets routed again, then the
# final report, GDS and readout. It is not part of slice-final yet: its detailed route takes as long as the first
# one (about 40 minutes), because the router's first round works through the whole slice again.
slice-eco-buffers:
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route ECO_SDC=$(SLICE_ROOT)/flow/acu_slice/func.sdc
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(SLICE_ROOT) slice-eco-readout

# slice-views: LEF and the slow, fast and typical Liberty views of the globally placed slice, for the top's
# early runs; each corner in a session of its own, since a session with both gives the fast view the slow
# clock-to-output
SLICE_EARLY_VIEWS = $(SLICE_WORK)/views_early
SLICE_EARLY_VIEW = $(SLICE_CHECK) SLICE_VIEW_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_VIEW_SPEF= \
  SLICE_VIEW_DIR=$(SLICE_EARLY_VIEWS) SLICE_SDC_FILE=flow/acu_slice/func.sdc
slice-views:
	$(SLICE_ORFS) vars
	$(SLICE_EARLY_VIEW) SLICE_VIEW_CORNER=slow $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_early_slow.log
	$(SLICE_EARLY_VIEW) SLICE_VIEW_CORNER=fast $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_early_fast.log
	$(SLICE_EARLY_VIEW) SLICE_VIEW_CORNER=typ $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_early_typ.log

# slice-final-views: LEF and the slow, fast and typical Liberty views of the routed slice, each corner in a
# session of its own, from the functional SDC without the clock's driving cell
SLICE_VIEW_DIR = $(SLICE_WORK)/views
SLICE_VIEW = $(SLICE_CHECK) SLICE_VIEW_ODB=$(SLICE_FINAL_RESULTS)/6_final.odb SLICE_VIEW_SPEF=$(SLICE_FINAL_RESULTS)/6_final.spef \
  SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) SLICE_SDC_FILE=flow/acu_slice/func.sdc
slice-final-views: slice-final
	$(SLICE_VIEW) SLICE_VIEW_CORNER=slow $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_slow.log
	$(SLICE_VIEW) SLICE_VIEW_CORNER=fast $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_fast.log
	$(SLICE_VIEW) SLICE_VIEW_CORNER=typ $(SLICE_OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_WORK)/views_typ.log

# slice-route-image: PNG of the routed slice with its signal wires
slice-route-image:
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_FINAL_RESULTS)/6_final.odb SLICE_IMAGE=$(SLICE_WORK)/acu_slice_route.png SLICE_IMAGE_ROUTING=1 SLICE_IMAGE_PIXELS=800 \
	  QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) flow/scripts/layout_image.tcl

# slice-check: the placed slice and its settings against the floorplan and scan targets
slice-check:
	$(SLICE_ORFS) vars
	$(SLICE_CHECK) SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_LEGAL=1 $(SLICE_OPENROAD) flow/scripts/check_targets.tcl

# leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(SLICE_DEFAULT_GOAL)
