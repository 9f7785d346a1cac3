# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_grt.tcl

# GDS
# Until the top runs on the routed slice's own views, the slice is left empty in the GDS.
ifeq ($(strip $(TOP_SLICE_GDS)),)
export GDS_ALLOW_EMPTY = vpp_slice|fakeram.*
else
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
endif
