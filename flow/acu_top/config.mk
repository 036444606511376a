# acu_top: ORFS settings, by flow stage

ACU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(ACU_ROOT)/flow/acu_top
export TOP_FLOW_DIR = $(TOP_FLOW)
export TOP_SCRIPTS = $(ACU_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = acu_top
export DESIGN_NICKNAME = acu_top
export NUM_CORES ?= 4

# slice views
# flow/acu_top.mk names the slice's abstract (LEF and one Liberty view a corner)
# and its mean register insertion at the slow corner.
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(SLICE_GDS)
export SLICE_INSERTION_SLOW

# libraries and corners
# LVT first gives the flops and clock buffers, and RVT holds the kit's ICG
# that acu_clock_gate instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# synthesis
TOP_RTL ?= $(addprefix $(ACU_ROOT)/rtl/, \
  acu_pkg.sv \
  acu_top.sv \
  acu_host_port.sv \
  acu_port_station.sv \
  acu_bus_station.sv \
  acu_slice_arbiter.sv \
  acu_slice_link.sv \
  acu_update_sequencer.sv \
  acu_rsp_collector.sv \
  acu_cmd_port.sv \
  acu_reg_port.sv \
  acu_clock_gate.sv \
  acu_sync.sv \
  acu_reset_sync.sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl
export SDC_FILE = $(TOP_FLOW)/func.sdc
# The kit's adder map (FAx1, HAxp5) makes slow carry chains at 1 GHz, so the
# adders go to the flow's own abc pass, and synth runs none of its own.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
# The die and core follow from the slice's outline, see die.tcl.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
# With the end ports' stations in regions of their own, global placement at
# 0.60 diverged at the end of its routability passes (GPL-0305); at 0.58 it
# converged in 707 iterations.
export PLACE_DENSITY = 0.58
export HOLD_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# About a thousand endpoints miss setup after the tree, most of them on a
# slice's stations and arbiter that placement drew away from the slice. Those
# need a placement change, so repair takes only the worst tenth of the
# endpoints, which keeps the stage under an hour.
export TNS_END_PERCENT = 10
export TOP_SDC = $(SDC_FILE)

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# The request hops run up to 950 um in one cycle. The router's resistance-aware
# mode moves the nets of the worst paths to the upper layers: on the clocked
# seventh placement, before repair, it read -95.0 ps with global-route
# parasitics against -3,063.9 ps without it (runs/acu_top_route.rst).
export ENABLE_RESISTANCE_AWARE = 1
# Slew repair aims 20% under the limit, as in the slice, and pre_global_route.tcl
# caps the distance between repeaters.
export SLEW_MARGIN = 20

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# stage reports
# The stock report after each stage times every input against every register,
# which took over 15 minutes here. report_place.tcl gives the figures instead.
export SKIP_REPORT_METRICS = 1
