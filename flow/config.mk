# Vicenza-DOA layout settings for OpenROAD-flow-scripts, asap7
# DOA_ROOT is the repository's top folder, given on the flow's command line.

export DESIGN_NAME = doa
export DESIGN_NICKNAME = doa
export PLATFORM = asap7

# The flow takes the synthesised netlist, so the source list only names the top.
export VERILOG_FILES = $(DOA_ROOT)/rtl/doa.sv
export SDC_FILE = $(DOA_ROOT)/constraints/doa_func.sdc
export DOA_SDC = $(SDC_FILE)

# scan_en stays free in layout, so that shift paths are timed too
export DOA_SCAN_FREE = 1

# libraries
# RVT and LVT are open to every step. SLVT is chosen in synthesis only where a
# path needs it, and barred here so that repair can't raise its share. The
# platform sets DONT_USE_CELLS after this file, hence the override.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

DOA_MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_128x64 fakeram_32x46
DOA_MACRO_LIBS = $(foreach macro,$(DOA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(DOA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(DOA_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DOA_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DOA_MACRO_LIBS)

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan
# The initial outline is replaced by flow/floorplan.tcl, which sizes the core
# from the netlist and places macros and pins.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
export DOA_UTILIZATION = 0.52
export DOA_ASPECT = 1.6
# Core outline frozen at RTL freeze: the freeze netlist's 11,816.4 um2 of cells
# and 8,487.4 um2 of macros at 52% and 1.6:1, rounded to sites and row pairs.
export DOA_CORE_SIZE = 250.18 156.06
export PRE_FLOORPLAN_TCL = $(DOA_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(DOA_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DOA_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DOA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DOA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DOA_ROOT)/flow/pdn_stacks.tcl
export POST_DETAIL_PLACE_TCL = $(DOA_ROOT)/flow/check_grid.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
# The lane channel holds 57% of its area in cells without a cap and overflows
# at global route, so global placement keeps it at 64% (flow/channel_density.tcl).
export DOA_CHANNEL_DENSITY = 64
# After the root finder change the channel ran one track short at one to four
# gcells, most within 16 um of the west column's pin wall, with the cap at 64%,
# 61% or 58%, so a strip along that wall is kept at 45% as well.
export DOA_WALL_WIDTH = 16
export DOA_WALL_DENSITY = 45
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DOA_ROOT)/flow/channel_density.tcl
export PRE_DETAIL_PLACE_TCL = $(DOA_ROOT)/flow/channel_density_drop.tcl
export POST_GLOBAL_PLACE_TCL = $(DOA_ROOT)/flow/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DOA_ROOT)/flow/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DOA_ROOT)/flow/report_place.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# clock tree, read again after the tree for port budgets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DOA_ROOT)/flow/post_cts.tcl

export SKIP_REPORT_METRICS = 1

# clock tree, routing, finishing and views
include $(DOA_ROOT)/flow/backend.mk

# speed grade: the 1 GHz grade's settings follow the released grade's
ifeq ($(DOA_GRADE),1g)
include $(DOA_ROOT)/flow/grade_1g.mk
endif
