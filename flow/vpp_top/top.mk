TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vpp_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vpp_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vpp_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := flow/vpp_top/config.mk
TOP_HOOK_FILES := $(addprefix flow/vpp_top/,layout.tcl outline.tcl pins.tcl slices.tcl pdn.tcl) \
  flow/vpp_slice/scan_swap.tcl flow/vpp_slice/geometry.tcl
TOP_CORES := 4

TOP_RTL_FILES := vpp_sync.sv vpp_reset_sync.sv vpp_top_ring_stop.sv vpp_top_fifo.sv \
  vpp_top_ingress.sv vpp_top_broadcast.sv vpp_top_view_queue.sv vpp_softmax_reciprocal.sv \
  vpp_softmax.sv vpp_fusion_weighted_sum.sv vpp_fusion_output.sv vpp_fusion.sv vpp_top.sv

# SLICE ABSTRACT
# The slice flow's abstract is used once it exists. Before that the top runs on views written from
# the slice's placed database, and before that on a first cut drawn from the planned outline and
# the slice's port budgets.
TOP_FIRST_CUT := $(TOP_WORK)/slice_first_cut
TOP_PRELIMINARY := $(TOP_WORK)/slice_preliminary
ifneq ($(wildcard $(SLICE_ABSTRACT)/vpp_slice.lef),)
TOP_SLICE_VIEWS := $(SLICE_ABSTRACT)
TOP_VIEWS_STEP :=
else ifneq ($(wildcard $(SLICE_RESULTS)/3_place.odb),)
TOP_SLICE_VIEWS := $(TOP_PRELIMINARY)
TOP_VIEWS_STEP := top-slice-preliminary
else
TOP_SLICE_VIEWS := $(TOP_FIRST_CUT)
TOP_VIEWS_STEP := top-first-cut
endif
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/vpp_slice.lef
TOP_SLICE_SLOW_LIB := $(TOP_SLICE_VIEWS)/vpp_slice_slow.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_VIEWS)/vpp_slice_fast.lib

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_CORES) \
  WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_SLOW_LIB)) \
  TOP_SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB))

.PHONY: top-first-cut top-slice-preliminary top-synth top-floorplan top-place top-report top-image top-early ci-top

top-first-cut:
	$(STAGE) $(TOP_STAMPS)/first_cut rtl/vpp_slice.sv flow/vpp_top/slice_abstract.py -- \
	  python3 flow/vpp_top/slice_abstract.py --rtl rtl/vpp_slice.sv --out $(TOP_FIRST_CUT)

top-slice-preliminary:
	mkdir -p $(TOP_PRELIMINARY)
	grep -v set_driving_cell constraints/vpp_slice_func.sdc > $(TOP_PRELIMINARY)/vpp_slice_abstract.sdc
	for corner in slow typical fast; do \
	  $(STAGE) $(TOP_STAMPS)/preliminary_$$corner $(SLICE_RESULTS)/3_place.odb \
	    $(TOP_PRELIMINARY)/vpp_slice_abstract.sdc flow/vpp_top/slice_preliminary.tcl -- \
	    env FLOW_HOME=$(FLOW_HOME) SLICE_CORNER=$$corner SLICE_VIEWS=$(TOP_PRELIMINARY) \
	      SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_SDC=$(TOP_PRELIMINARY)/vpp_slice_abstract.sdc \
	      openroad -no_init -exit -threads $(TOP_CORES) flow/vpp_top/slice_preliminary.tcl; \
	done

# SYNTHESIS
top-synth: $(TOP_VIEWS_STEP)
	$(STAGE) $(TOP_STAMPS)/synth $(addprefix rtl/,$(TOP_RTL_FILES)) constraints/vpp_top_func.sdc \
	  flow/scripts/synth.tcl $(TOP_CONFIG) $(TOP_SLICE_SLOW_LIB) -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E " cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

# FLOORPLAN
top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
	  $(TOP_HOOK_FILES) $(TOP_CONFIG) $(TOP_SLICE_LEF) $(TOP_SLICE_FAST_LIB) -- \
	  $(TOP_ORFS) do-floorplan

# PLACEMENT
top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place $(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOK_FILES) $(TOP_CONFIG) -- \
	  $(TOP_ORFS) do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory top-report

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/report.tcl RUN_LOG_NAME_STEM=top_3_place \
	  TOP_STAGE=3_place
	cat $(TOP_REPORTS)/top_3_place.rpt

TOP_IMAGE_STAGE ?= 3_place

top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/image.tcl RUN_LOG_NAME_STEM=top_image \
	  OPENROAD_CMD="env QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui -threads $(TOP_CORES)" \
	  TOP_STAGE=$(TOP_IMAGE_STAGE) TOP_IMAGE=$(abspath $(TOP_WORK))/vpp_top_place.png

# EARLY SIGN-OFF
top-early:
	signoff run signoff/vpp_top.toml -j $(TOP_CORES) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

ci-top: top-place top-early
