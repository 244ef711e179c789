# LLTX flow settings

export PLATFORM = asap7
export DESIGN_NAME = lltx
export DESIGN_NICKNAME = lltx

# Sources, passed in by the top Makefile from design.json
export VERILOG_FILES = $(LLTX_RTL)
export SDC_FILE = $(LLTX_ROOT)/constraints/lltx_flow.sdc

# Replay SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners: SS for setup, FF for hold, the SRAM's typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export TIE_SEPARATION = 0

# Floorplan: outline from the synthesized area, see flow/outline.tcl
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(LLTX_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(LLTX_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LLTX_ROOT)/flow/macros.tcl
# Cut the rows 4 um short of each macro, so that no cell stands where the
# macros' pins turn; a 2 um strip of rows stays in the middle of each channel
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LLTX_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50

# Let the legalizer move a cell up to 60 um, out of the pin channels
export DETAIL_PLACEMENT_ARGS = -max_displacement {30 60}
export POST_GLOBAL_PLACE_TCL = $(LLTX_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LLTX_ROOT)/flow/detail_place_pre.tcl

# Clock tree and the repair that follows it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LLTX_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(LLTX_ROOT)/flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
include $(LLTX_ROOT)/flow/repair.mk

# Routing: signals on M2 to M7, power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LLTX_ROOT)/flow/route_pre.tcl

# Final report: M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(LLTX_ROOT)/flow/final_pre.tcl

export SKIP_REPORT_METRICS = 1
