# FINAL REVISION STAGES
# From placement on, the base's own stage rules run on the final, and -o keeps
# them from building a floorplan of the final's own.
FINAL_BASE_FLOORPLAN := build/slice/base/results/asap7/vpp_slice/base/2_floorplan.odb
FINAL_STAGES := --no-print-directory -o slice-floorplan SLICE_REVISION=final

.PHONY: slice-final-floorplan slice-final-place slice-final-cts slice-final-grt slice-final-route slice-final-finish
.PHONY: slice-final-eco slice-final-abstract check-final early-final final-floorplan-stages

# The base floorplan is built when it is missing and otherwise taken as it is.
$(FINAL_BASE_FLOORPLAN):
	$(MAKE) --no-print-directory slice-floorplan

slice-final-floorplan: slice-synth-final $(FINAL_BASE_FLOORPLAN)
	$(MAKE) --no-print-directory final-floorplan-stages SLICE_REVISION=final

slice-final-place: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-place

slice-final-cts: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-cts

slice-final-grt: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-grt

slice-final-route: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-route

slice-final-finish: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-finish

slice-final-eco: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-eco

slice-final-abstract: slice-final-floorplan
	$(MAKE) $(FINAL_STAGES) slice-abstract

check-final: slice-final-place
	$(MAKE) --no-print-directory -o slice-place SLICE_REVISION=final check

early-final: slice-final-place
	signoff run signoff/vpp_slice_final.toml -j $(NUM_CORES) \
	  --early build/slice/final/results/asap7/vpp_slice/base/3_place.odb --out build/slice/final/early

# FROZEN FLOORPLAN
# Only with SLICE_REVISION=final. The floorplan step reads the base's die, rows,
# pins and macros from a DEF of its database, so that its netlist repairs and
# scan swap run in the base's outline. The new netlist then replaces the base's
# in a copy of the base database, which keeps the taps and the grid as they are.
FROZEN_DEF := $(SLICE_WORK)/objects/asap7/vpp_slice/base/base_floorplan.def

final-floorplan-stages:
	mkdir -p $(dir $(FROZEN_DEF))
	$(STAGE) $(SLICE_STAMPS)/floorplan_def $(FINAL_BASE_FLOORPLAN) flow/vpp_slice/frozen_def.tcl -- \
	  env FROZEN_BASE=$(FINAL_BASE_FLOORPLAN) FROZEN_DEF=$(FROZEN_DEF) \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/vpp_slice/frozen_def.tcl
	cp $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(STAGE) $(SLICE_STAMPS)/floorplan $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc \
	  $(FROZEN_DEF) flow/vpp_slice/scan_swap.tcl flow/vpp_slice/geometry.tcl $(SLICE_PLACE_CONFIG) -- \
	  $(SLICE_ORFS) FLOORPLAN_DEF=$(FROZEN_DEF) PRE_FLOORPLAN_TCL= FOOTPRINT_TCL= \
	    do-1_synth do-2_1_floorplan do-2_floorplan.sdc
	$(STAGE) $(SLICE_STAMPS)/floorplan_frozen $(SLICE_RESULTS)/2_1_floorplan.odb $(FINAL_BASE_FLOORPLAN) \
	  flow/vpp_slice/frozen_floorplan.tcl -- \
	  env FROZEN_BASE=$(FINAL_BASE_FLOORPLAN) FROZEN_NETLIST=$(SLICE_RESULTS)/2_1_floorplan.odb \
	    FROZEN_OUTPUT=$(SLICE_RESULTS)/2_floorplan.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/frozen_floorplan.tcl \
	    RUN_LOG_NAME_STEM=2_2_floorplan_frozen

# FINAL REVISION TOP
# The base top's stage rules run with SLICE_REVISION=final, which gives them the
# patched sources, build/top_final and the final slice's views: its abstract
# once make slice-final-abstract has written it, before that views written from
# its clock tree or placement.
FINAL_TOP_STAGES := synth floorplan place cts grt route finish gds

.PHONY: $(addprefix top-final-,$(FINAL_TOP_STAGES)) top-final-early

$(addprefix top-final-,$(FINAL_TOP_STAGES)): top-final-%: final-source
	$(MAKE) --no-print-directory top-$* SLICE_REVISION=final

top-final-early: top-final-place
	$(MAKE) --no-print-directory top-early SLICE_REVISION=final
