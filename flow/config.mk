# Minyar-CE settings for OpenROAD-flow-scripts

export MINYAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export MINYAR_FLOW := $(MINYAR_ROOT)/flow

export DESIGN_NAME = minyar_ce
export DESIGN_NICKNAME = minyar_ce
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(MINYAR_ROOT)/rtl/*.sv))
export SDC_FILE = $(MINYAR_FLOW)/minyar_ce_flow.sdc

# SRAM macros
export MINYAR_MACROS = fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MINYAR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MINYAR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export NUM_CMUL ?= 2
export VERILOG_TOP_PARAMS = NUM_CMUL $(NUM_CMUL)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(MINYAR_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(MINYAR_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MINYAR_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MINYAR_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MINYAR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MINYAR_FLOW)/pdn_stacks.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MINYAR_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MINYAR_FLOW)/connect_supplies.tcl

# clock tree and post-tree repair
export MINYAR_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(MINYAR_FLOW)/cts_prepare.tcl
# The tree builder works below the branch points of flow/clock_trunk.tcl only. Leaf clusters stay within
# 30 um: with the builder's own choice of 50 um, leaf wires reached 67 um and their flops saw 118 ps of
# clock slew at SS.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
	-repair_clock_nets -buf_list BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MINYAR_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(MINYAR_FLOW)/final.tcl

export SKIP_REPORT_METRICS = 1
