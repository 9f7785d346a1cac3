export PLATFORM = asap7
export DESIGN_NAME = vpp_top
export DESIGN_NICKNAME = vpp_top

export TOP_HOOKS = $(CURDIR)/flow/vpp_top

# SOURCES
# The slices are black boxes here, taken from the abstract's Liberty.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(CURDIR)/rtl/, \
  vpp_sync.sv vpp_reset_sync.sv vpp_top_ring_stop.sv vpp_top_fifo.sv \
  vpp_top_ingress.sv vpp_top_broadcast.sv vpp_top_view_queue.sv \
  vpp_softmax_reciprocal.sv vpp_softmax.sv vpp_fusion_weighted_sum.sv \
  vpp_fusion_output.sv vpp_fusion.sv vpp_top.sv)
export SDC_FILE = $(CURDIR)/constraints/vpp_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_TEST_PINS_FREE = 1

# SLICE ABSTRACT
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_SLOW_LIB)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)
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
export TOP_SPINE_HEIGHT = 40.0
export TOP_CHANNEL_MINIMUM = 10.0
export TOP_CHANNEL_MAXIMUM = 12.0
export PRE_FLOORPLAN_TCL = $(TOP_HOOKS)/outline.tcl
export FOOTPRINT_TCL = $(TOP_HOOKS)/pins.tcl
export SLICE_HOOKS = $(CURDIR)/flow/vpp_slice
export POST_FLOORPLAN_TCL = $(SLICE_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/slices.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/post_place.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# LATER STAGES
# Clock tree and routing settings live apart, so that a change there reruns only those stages.
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
