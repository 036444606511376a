# acu_top through placement, with the slices as hardened macros

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK := $(TOP_ROOT)/build/acu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/acu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/acu_top/base
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
export FLOW_HOME ?= /opt/orfs/flow

# slice views: those of the routed slice (slice-final-views), or for the landing checks the early abstract
# of the globally placed slice (TOP_SLICE_VIEWS=$(SLICE_EARLY_VIEWS))
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/acu_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/acu_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/acu_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/acu_slice_fast.lib
TOP_SLICE_INSERTION_SLOW ?= $(TOP_SLICE_VIEWS)/acu_slice_slow_insertion.txt
TOP_SLICE_GDS ?= $(TOP_ROOT)/build/acu_slice/results/asap7/acu_slice/eco/6_final.gds

# DONT_USE_CELLS goes on the command line because the platform overwrites the
# design's own. DFFHQx4 is barred since the kit has no scan flop of that size.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
# The flow's own makefile is not safe to run in parallel, so it runs alone under 'make ci'.
# Every stage runs at 6 threads but detailed routing, which runs at 12; the router repeats exactly only at a
# fixed thread count.
TOP_THREADS = 6
TOP_ROUTE_THREADS = 12
TOP_ORFS_AT = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/acu_top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(1) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) SLICE_GDS=$(TOP_SLICE_GDS) \
  SLICE_INSERTION_SLOW=$(TOP_SLICE_INSERTION_SLOW) \
  $(if $(TOP_RTL),TOP_RTL='$(TOP_RTL)')
TOP_ORFS = $(call TOP_ORFS_AT,$(TOP_THREADS))
TOP_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/acu_top/report_$(1).tcl RUN_LOG_NAME_STEM=top_report_$(1)

.PHONY: top-views top-synth top-place top-cts top-final

# top-views: stops at once when a slice view is missing
top-views:
	@for view in $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_INSERTION_SLOW); do \
	  test -f $$view || { echo "top: slice view $$view is missing"; exit 1; }; \
	done

# top-synth: synthesis of acu_top with the slices as black boxes, and its own cell count (CI)
top-synth: top-views
	$(TOP_ORFS) synth
	$(call TOP_REPORT,synth)

# top-place: floorplan, grid, global and detailed placement, then placed timing, congestion and a picture
top-place: top-synth
	$(TOP_ORFS) place
	$(call TOP_REPORT,place)
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/acu_top/image_place.tcl RUN_LOG_NAME_STEM=top_image_place

# top-cts: clock trees of clk and mgmt_clk, with timing repair against the built trees
top-cts: top-place
	$(TOP_ORFS) cts

# top-final: global and detailed routing, fill, final report and GDS with the slices' GDS merged in
top-final: top-cts
	$(TOP_ORFS) grt
	$(call TOP_ORFS_AT,$(TOP_ROUTE_THREADS)) finish

# top-eco: threshold-voltage swaps on the routed top as the flow variant eco, then the final report and GDS there,
# and a readout of each mode and corner in a session of its own. The top leaves out the port-skew step, which would
# move its tree's balance of slices against registers, and slows cells on paths under 8 ps of hold, since sign-off
# times the scan inputs a few ps below the ECO session.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/acu_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/acu_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
TOP_ECO_ROUTE_ORFS = $(call TOP_ORFS_AT,$(TOP_ROUTE_THREADS)) FLOW_VARIANT=eco
.PHONY: top-eco top-eco-readout top-eco-buffers
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SDC=$(TOP_ROOT)/flow/acu_top/func.sdc \
	  ECO_PORT_SKEW=0 ECO_HOLD_TARGET_PS=8
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-eco-readout

top-eco-readout:
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_readout_$${mode}_$${corner} \
	    ECO_REPORT_CORNER=$$corner ECO_REPORT_SDC=$(TOP_ROOT)/flow/acu_top/$$mode.sdc || exit 1; \
	done; done
	cat $(TOP_ECO_REPORTS)/eco_readout_*.txt

# top-eco-buffers: new buffers for slew and hold on the top's ECO layout, with the changed nets routed again, then
# the final report, GDS and readout. It is not part of top-final yet: the router's first round works through the
# whole top again, which makes it as long as the first detailed route (over an hour).
top-eco-buffers:
	$(TOP_ECO_ROUTE_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_SDC=$(TOP_ROOT)/flow/acu_top/func.sdc ECO_HOLD_MARGIN_PS=8
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-eco-readout

# top-route-image: PNG of the routed top after its ECO with its signal wires (runs/acu_top_route.png)
.PHONY: top-route-image
top-route-image:
	cd $(TOP_ROOT) && SLICE_ODB=$(TOP_ECO_RESULTS)/6_final.odb SLICE_IMAGE=$(TOP_ROOT)/runs/acu_top_route.png SLICE_IMAGE_ROUTING=1 \
	  SLICE_IMAGE_PIXELS=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/scripts/layout_image.tcl
