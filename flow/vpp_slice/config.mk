export PLATFORM = asap7
export DESIGN_NAME = vpp_slice
export DESIGN_NICKNAME = vpp_slice

SLICE_SOURCE ?= .
export SLICE_HOOKS = $(CURDIR)/flow/vpp_slice
KIT = $(FLOW_HOME)/platforms/asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
include $(dir $(DESIGN_CONFIG))sources.mk
export VERILOG_FILES = $(addprefix $(SLICE_SOURCE)/rtl/, $(SLICE_RTL_FILES))
export SDC_FILE = $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc
export SLICE_SDC = $(abspath $(SDC_FILE))
export SLICE_SCAN_EN_FREE = 1

# MACROS
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_SCRIPT = $(CURDIR)/flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
export TEST_MODE_PORT = test_mode

# FLOORPLAN
export SLICE_UTILIZATION = 0.51
export SLICE_ASPECT = 1.2
export PRE_FLOORPLAN_TCL = $(SLICE_HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SLICE_HOOKS)/pdn.tcl
export SLICE_SUPPLY_PIN_LAYER = M6
export FOOTPRINT_TCL = $(SLICE_HOOKS)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(SLICE_HOOKS)/post_place.tcl

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# REPORTS
export SKIP_REPORT_METRICS = 1
