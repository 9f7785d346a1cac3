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
# Booth multipliers and adder trees took the slowest unplaced path from 885 to
# 756 ps for 2.8% more area.
export SYNTH_ARGS = -noabc -booth -arith_tree
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
export TEST_MODE_PORT = test_mode

include $(dir $(DESIGN_CONFIG))place.mk
include $(dir $(DESIGN_CONFIG))layout.mk
