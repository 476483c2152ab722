export DESIGN_NAME = dragonet_chip
export DESIGN_NICKNAME = dragonet
export PLATFORM = ihp-sg13g2

DRAGONET_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DRAGONET_FLOW = $(DRAGONET_ROOT)/flow
DRAGONET_BUILD ?= $(DRAGONET_ROOT)/build/flow

# inputs
export SYNTH_NETLIST_FILES = $(DRAGONET_NETLIST)
export SDC_FILE = $(DRAGONET_SDC)

# libraries
SRAM_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
-include $(DRAGONET_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(DRAGONET_FLOW)/pad_ring.tcl
export PAD_LIST = $(DRAGONET_FLOW)/pads.tcl
export DONT_BUFFER_PORTS = 1

# synthesis buffers are dropped at the floorplan and rebuilt by the placement repairs
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(DRAGONET_FLOW)/scan_swap.tcl

# macros
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(DRAGONET_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(DRAGONET_FLOW)/rows.tcl

# power grid
export PDN_TCL = $(DRAGONET_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DRAGONET_FLOW)/pad_straps.tcl

# routing layers, read by the placer's congestion estimate too
# Metal1 holds the cell rails, so the router reaches it for pin access only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(DRAGONET_FLOW)/tracks.tcl

# placement, with the chains stitched after global placement and setup repaired before legalization
# the placement density comes from the floorplan script
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DRAGONET_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(DRAGONET_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DRAGONET_FLOW)/place_report.tcl
export DRAGONET_SDC
export SCAN_CHAINS = 4
export SCAN_FIRST = *u_spi_port*miso*
export SCAN_NOT_LAST = *sync_stage1*
export SCAN_DOMAINS = spi_clk core_clk vid_clk
# each scan_out pad behind an and2 that test_mode opens, so that it stays low in functional mode
export SCAN_OUT_GATE ?= 1

# clock tree, with timing repaired in the hook after the constraints are read again
# Liberty limits every IHP net to a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DRAGONET_FLOW)/cts_repair.tcl
# hold into the SRAMs needs the margin at the fast corner
export HOLD_SLACK_MARGIN = 0.1
# scan shift constraints, for hold on the chains and at the test pins
export DRAGONET_SHIFT_SDC = $(DRAGONET_ROOT)/constraints/shift.sdc
export SETUP_SLACK_MARGIN = 0.0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(DRAGONET_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DRAGONET_FLOW)/route_report.tcl

# detailed route and fill cells
# Decap cells placed after routing break M1.b, so the rows take plain fill only. The wide fill
# cells come first, because their Activ and GatPoly count towards the chip's density minimums.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
