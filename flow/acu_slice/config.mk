# acu_slice: ORFS settings, by flow stage

ACU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(ACU_ROOT)/flow/acu_slice
export SLICE_FLOW_DIR = $(SLICE_FLOW)
export SLICE_SCRIPTS = $(ACU_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = acu_slice
export DESIGN_NICKNAME = acu_slice
export NUM_CORES ?= 8

# macros
SRAM_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/fakeram_256x64.lef \
                         $(SRAM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SRAM_DIR)/lib/NLDM/fakeram7_256x34.lib

# libraries and corners
# LVT first gives the flops and clock buffers. RVT is needed for the ICG that
# acu_clock_gate instantiates, and SLVT is kept under the 32% cap by the check.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
SLICE_RTL ?= $(addprefix $(ACU_ROOT)/rtl/, \
  acu_pkg.sv \
  acu_slice.sv \
  acu_req_stage.sv \
  acu_lookup_pipe.sv \
  acu_window.sv \
  acu_update_engine.sv \
  acu_block_table.sv \
  acu_tag_table.sv \
  acu_secded_enc.sv \
  acu_secded_dec.sv \
  acu_perm_check.sv \
  acu_table_init.sv \
  acu_verdict_queue.sv \
  acu_violation_counters.sv \
  acu_feedthrough.sv \
  acu_sram_256x64.sv \
  acu_sram_256x34.sv \
  acu_clock_gate.sv \
  acu_reset_sync.sv)
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_FLOW)/func.sdc
# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz, so it is
# left out, together with the abc pass inside synth, and the flow's own abc
# maps the arithmetic. DONT_USE_CELLS comes from make's command line
# (acu_slice.mk), because the platform sets it after this file.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
# With WINDOW_DEPTH 14 the slice synthesizes to 22,635 cells (3,226 um2 of
# cells). At depth 8 the placed cells took 1.24 times their synthesized area
# (scan swap, port buffers, taps, repair), so depth 14 should place about
# 4,000 um2 beside the SRAMs' 3,184 um2. At 53% that needs 13,560 um2, and 393
# rows (106.11 um) by 2,362 sites (127.548 um) give 13,534 um2 at 1.20 to 1.
# The 1.08 um margin around the core takes the pins.
export CORE_AREA = 1.08 1.08 128.628 107.19
export DIE_AREA = 0 0 129.708 108.27
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/detail_place.tcl

# clock tree
# The flow's repair after the tree would time the ports against the ideal
# clock, so repair runs in post_cts.tcl once the SDC has been read again.
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SLICE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_global_route.tcl
# Slew repair aims 20% under the limit. Routed wires came out slower than the
# global route's estimate, and 31 pins ended up to 51 ps over the 320 ps limit
# (tenth layout), on the write-bus registers' outputs to the south edge.
export SLEW_MARGIN = 20
