include $(dir $(DESIGN_CONFIG))config.mk

# FINAL REVISION SOURCES
# The patched copy that make final-source writes replaces the committed RTL and
# constraints; every other setting is the base top's.
FINAL_SOURCE := $(CURDIR)/build/final/src
export VERILOG_FILES := $(patsubst $(CURDIR)/rtl/%,$(FINAL_SOURCE)/rtl/%,$(VERILOG_FILES))
export SDC_FILE := $(FINAL_SOURCE)/constraints/vpp_top_func.sdc

# SYNTHESIS
# The output registers stay off clock gates (flow/vpp_top/synth_final.tcl).
export SYNTH_SCRIPT = $(CURDIR)/flow/vpp_top/synth_final.tcl
