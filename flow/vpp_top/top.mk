# REVISION
# The final revision's top builds from the patched copy of the sources, in a
# work folder of its own, on the final slice's views.
ifeq ($(SLICE_REVISION),final)
TOP_WORK := build/top_final
TOP_SOURCE := build/final/src/
TOP_CONFIG := flow/vpp_top/config_final.mk
TOP_CONFIG_FILES := flow/vpp_top/config.mk $(TOP_CONFIG) flow/vpp_top/synth_final.tcl
TOP_SIGNOFF_CONFIG := signoff/vpp_top_final.toml
else
TOP_WORK := build/top
TOP_SOURCE :=
TOP_CONFIG := flow/vpp_top/config.mk
TOP_CONFIG_FILES := $(TOP_CONFIG)
TOP_SIGNOFF_CONFIG := signoff/vpp_top.toml
endif

TOP_RESULTS := $(TOP_WORK)/results/asap7/vpp_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vpp_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vpp_top/base
TOP_STAMPS := $(TOP_WORK)/stamps

# HOOKS BY STAGE
# Each stage hashes the settings and hooks it reads, so a change reruns the flow from that stage.
TOP_FLOORPLAN_HOOKS := $(addprefix flow/vpp_top/,layout.tcl outline.tcl pins.tcl slices.tcl pdn.tcl) \
  flow/vpp_slice/scan_swap.tcl flow/vpp_slice/geometry.tcl
TOP_PLACE_HOOKS := $(TOP_FLOORPLAN_HOOKS) flow/vpp_top/scan_stitch.tcl flow/vpp_top/scan_order.tcl \
  flow/vpp_top/post_place.tcl
TOP_CTS_HOOKS := flow/vpp_top/cts.mk flow/vpp_top/pre_cts.tcl flow/vpp_top/post_cts.tcl \
  flow/vpp_top/balance.tcl flow/vpp_top/summary.tcl flow/vpp_top/layout.tcl flow/vpp_top/scan_restitch.tcl \
  flow/vpp_top/scan_order.tcl flow/vpp_slice/clock_slew.tcl flow/vpp_slice/clock_split.tcl \
  flow/vpp_slice/clock_gates.tcl flow/vpp_slice/scan_leaves.tcl
TOP_GRT_HOOKS := flow/vpp_top/route.mk flow/vpp_top/pre_grt.tcl flow/vpp_top/post_grt.tcl flow/vpp_top/summary.tcl
TOP_CORES := 4

TOP_RTL_FILES := vpp_sync.sv vpp_reset_sync.sv vpp_top_ring_stop.sv vpp_top_fifo.sv \
  vpp_top_ingress.sv vpp_top_broadcast.sv vpp_top_view_queue.sv vpp_softmax_reciprocal.sv \
  vpp_softmax.sv vpp_fusion_weighted_sum.sv vpp_fusion_output.sv vpp_fusion.sv vpp_top.sv

# SLICE ABSTRACT
# The slice flow's abstract is used once it exists. Before that the top runs on views written from
# the slice's clock tree or placement, and before that on a first cut drawn from the planned
# outline and the slice's port budgets.
TOP_FIRST_CUT := $(TOP_WORK)/slice_first_cut
TOP_PRELIMINARY := $(TOP_WORK)/slice_preliminary
TOP_PRELIMINARY_ODB := $(firstword $(wildcard $(SLICE_RESULTS)/4_cts.odb) $(SLICE_RESULTS)/3_place.odb)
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
# Repair reads the slice's views at every stage, so a new view reruns placement and what follows.
TOP_SLICE_LIBS := $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)

# The slice's layout joins the top's GDS only together with the views written from it.
TOP_SLICE_GDS := $(if $(filter $(SLICE_ABSTRACT),$(TOP_SLICE_VIEWS)),$(wildcard $(SLICE_ABSTRACT)/vpp_slice.gds))

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_CORES) \
  WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_SLOW_LIB)) \
  TOP_SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS))

.PHONY: top-first-cut top-slice-preliminary top-synth top-floorplan top-place top-cts top-grt top-route
.PHONY: top-finish top-eco top-gds top-report top-image top-power-sources top-grid-ir top-ir-map top-early
.PHONY: top-signoff ci-top

top-first-cut:
	$(STAGE) $(TOP_STAMPS)/first_cut $(TOP_SOURCE)rtl/vpp_slice.sv flow/vpp_top/slice_abstract.py -- \
	  python3 flow/vpp_top/slice_abstract.py --rtl $(TOP_SOURCE)rtl/vpp_slice.sv --out $(TOP_FIRST_CUT)

top-slice-preliminary:
	mkdir -p $(TOP_PRELIMINARY)
	grep -v set_driving_cell $(TOP_SOURCE)constraints/vpp_slice_func.sdc > $(TOP_PRELIMINARY)/vpp_slice_abstract.sdc
	for corner in slow typical fast; do \
	  $(STAGE) $(TOP_STAMPS)/preliminary_$$corner $(TOP_PRELIMINARY_ODB) \
	    $(TOP_PRELIMINARY)/vpp_slice_abstract.sdc flow/vpp_top/slice_preliminary.tcl \
	    flow/scripts/corner_libraries.tcl -- \
	    env FLOW_HOME=$(FLOW_HOME) SLICE_CORNER=$$corner SLICE_VIEWS=$(TOP_PRELIMINARY) \
	      SLICE_ODB=$(TOP_PRELIMINARY_ODB) SLICE_SDC=$(TOP_PRELIMINARY)/vpp_slice_abstract.sdc \
	      openroad -no_init -exit -threads $(TOP_CORES) flow/vpp_top/slice_preliminary.tcl; \
	done

# SYNTHESIS
top-synth: $(TOP_VIEWS_STEP)
	$(STAGE) $(TOP_STAMPS)/synth $(addprefix $(TOP_SOURCE)rtl/,$(TOP_RTL_FILES)) \
	  flow/scripts/synth.tcl $(TOP_CONFIG_FILES) $(TOP_SLICE_SLOW_LIB) -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys
	grep -E " cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

# FLOORPLAN
# The constraints join the netlist here, so a change to them reruns no synthesis.
top-floorplan: top-synth
	cp $(TOP_SOURCE)constraints/vpp_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(STAGE) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	  $(TOP_FLOORPLAN_HOOKS) $(TOP_CONFIG_FILES) $(TOP_SLICE_LEF) $(TOP_SLICE_FAST_LIB) -- \
	  $(TOP_ORFS) do-1_synth do-floorplan

# PLACEMENT
top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  $(TOP_PLACE_HOOKS) $(TOP_CONFIG_FILES) $(TOP_SLICE_LIBS) -- \
	  $(MAKE) --no-print-directory top-run-place

.PHONY: top-run-place top-run-cts top-run-grt top-run-route top-run-finish
top-run-place:
	$(TOP_ORFS) do-place
	$(MAKE) --no-print-directory top-report TOP_STAGE=3_place

# CLOCK TREE
top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) $(TOP_SOURCE)constraints/vpp_top_func.sdc \
	  $(TOP_SLICE_LIBS) -- \
	  $(MAKE) --no-print-directory top-run-cts

top-run-cts:
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-report TOP_STAGE=4_cts

# GLOBAL ROUTE
# Judged on its own report before detailed routing starts.
top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_HOOKS) $(TOP_SLICE_LIBS) -- \
	  $(MAKE) --no-print-directory top-run-grt

top-run-grt:
	$(TOP_ORFS) do-5_1_grt
	cat $(TOP_REPORTS)/top_5_1_grt.rpt

# DETAILED ROUTE
top-route: top-grt
	$(STAGE) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_1_grt.odb flow/vpp_top/route.mk -- \
	  $(MAKE) --no-print-directory top-run-route

top-run-route:
	$(ROUTE_HOLD) $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FILL, EXTRACTION AND GDS
top-finish: top-route
	$(STAGE) $(TOP_STAMPS)/finish $(TOP_RESULTS)/5_route.odb flow/vpp_top/route.mk $(TOP_SLICE_GDS) -- \
	  $(MAKE) --no-print-directory top-run-finish

top-run-finish:
	$(TOP_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory top-report TOP_STAGE=6_final

# ECO
# The routed top's last misses are repaired on its database by the slice's ECO
# scripts, with the top's constraints and slice views: functional repairs, the
# port paths that miss setup and hold at once (eco_window.tcl), hold in the
# shift mode, a route of every net, and Vt swaps on the extraction of that
# route, which leave 2 ps of setup on paths into the slices for the gap between
# the slice's views and flat timing (flow/vpp_slice/eco_vt.tcl). On that
# database, port paths that still miss setup lose hold buffers that they can
# spare (eco_spare.tcl); where any goes, the ECO route runs again on the guides
# of the Vt step's database, with new guides for the changed nets, and the Vt
# step after it, and otherwise the Vt step's database is the result as it
# stands. (A route of the changed nets alone beside the kept wires left 1,390
# M1 and M2 spacing violations after its first pass on the final top, none
# fewer halfway through its second, and was stopped.) The result is the flow's
# eco variant, which the finish steps complete. Slice pins take part in both
# hold corners, because the repairs load the slice's fast view with the kit's
# fast libraries.
TOP_ECO := $(TOP_WORK)/results/asap7/vpp_top/eco
TOP_ECO_SPEF := $(TOP_RESULTS)/6_final.spef

# The ECO route (flow/vpp_top/eco_route_guides.tcl) routes every net again,
# on the routed database's guides except for the nets that changed, so the
# setup margin covers the gap between the changed nets' placement estimates and
# their routes. It runs on TOP_ROUTE_CORES threads, which leaves the repair
# steps' stamps as they are when only the route gets more threads.
TOP_ROUTE_CORES ?= $(TOP_CORES)
# The second ECO route, where the spare-buffer step took any buffer out, routes
# every net again in the same way, on its own thread count.
TOP_ROUTE_AGAIN_CORES ?= $(TOP_ROUTE_CORES)
# Each step reads the constraints after its parasitics, as sign-off does, so
# that the port budgets count from the register that sign-off takes as the
# mean clock arrival (flow/vpp_slice/eco_settings.tcl).
TOP_ECO_RUN := env ECO_SPEF_BY_CORNER=1 ECO_SCAN_OUTPUTS='scan_out_* scan_top_out*' \
  ECO_SETUP_MARGIN=10 ECO_CLOCK_SLEW=65 ECO_SDC_AFTER_PARASITICS=1
# The Vt steps: each setup path on its own, then cell by cell, with 2 ps of
# setup left on paths into the slices (flow/vpp_slice/eco_vt.tcl).
TOP_ECO_VT := $(TOP_ECO_RUN) ECO_VT_SETUP_EACH_PATH=1 ECO_VT_CELL_ROUND=1 ECO_VT_BLOCK_SETUP_MARGIN=2 \
  ECO_SDC=$(CURDIR)/constraints/vpp_top_func.sdc
TOP_ECO_SCRIPTS := $(addprefix flow/vpp_slice/,eco_repair.tcl eco_settings.tcl clock_slew.tcl clock_split.tcl)
# The window and shift steps read the extraction without the nets that the
# steps before them changed (flow/vpp_top/eco_spef.tcl).
TOP_ECO_SPEF_SCRIPTS := flow/vpp_top/eco_spef.tcl flow/scripts/eco_changed.tcl flow/scripts/spef_without.py

top-eco: top-finish
	mkdir -p $(TOP_ECO)
	$(STAGE) $(TOP_STAMPS)/eco_func $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SPEF) $(TOP_ECO_SCRIPTS) \
	  constraints/vpp_top_func.sdc $(TOP_SLICE_LIBS) -- \
	  $(TOP_ECO_RUN) ECO_MODE=func ECO_SPEF=$(TOP_ECO_SPEF) ECO_INPUT=$(TOP_RESULTS)/6_final.odb \
	    ECO_SDC=$(CURDIR)/constraints/vpp_top_func.sdc ECO_OUTPUT=$(TOP_ECO)/eco_func.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_repair.tcl RUN_LOG_NAME_STEM=eco_func
	$(STAGE) $(TOP_STAMPS)/eco_func_spef $(TOP_ECO)/eco_func.odb $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SPEF) \
	  $(TOP_ECO_SPEF_SCRIPTS) -- \
	  env ECO_INPUT=$(TOP_ECO)/eco_func.odb ECO_ROUTE_CHANGED=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_SPEF) \
	    ECO_SPEF_OUTPUT=$(TOP_ECO)/eco_func.spef openroad -no_init -exit flow/vpp_top/eco_spef.tcl
	$(STAGE) $(TOP_STAMPS)/eco_window $(TOP_ECO)/eco_func.odb $(TOP_ECO)/eco_func.spef flow/vpp_top/eco_window.tcl \
	  flow/vpp_slice/eco_settings.tcl constraints/vpp_top_func.sdc $(TOP_SLICE_LIBS) -- \
	  $(TOP_ECO_RUN) ECO_SPEF=$(TOP_ECO)/eco_func.spef ECO_INPUT=$(TOP_ECO)/eco_func.odb \
	    ECO_SDC=$(CURDIR)/constraints/vpp_top_func.sdc ECO_OUTPUT=$(TOP_ECO)/eco_window.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/eco_window.tcl RUN_LOG_NAME_STEM=eco_window
	$(STAGE) $(TOP_STAMPS)/eco_window_spef $(TOP_ECO)/eco_window.odb $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SPEF) \
	  $(TOP_ECO_SPEF_SCRIPTS) -- \
	  env ECO_INPUT=$(TOP_ECO)/eco_window.odb ECO_ROUTE_CHANGED=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_ECO_SPEF) \
	    ECO_SPEF_OUTPUT=$(TOP_ECO)/eco_window.spef openroad -no_init -exit flow/vpp_top/eco_spef.tcl
	$(STAGE) $(TOP_STAMPS)/eco_shift $(TOP_ECO)/eco_window.odb $(TOP_ECO)/eco_window.spef $(TOP_ECO_SCRIPTS) \
	  constraints/vpp_top_shift.sdc $(TOP_SLICE_LIBS) -- \
	  $(TOP_ECO_RUN) ECO_MODE=shift ECO_SPEF=$(TOP_ECO)/eco_window.spef ECO_INPUT=$(TOP_ECO)/eco_window.odb \
	    ECO_SDC=$(CURDIR)/constraints/vpp_top_shift.sdc ECO_OUTPUT=$(TOP_ECO)/eco_shift.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_repair.tcl RUN_LOG_NAME_STEM=eco_shift
	$(STAGE) $(TOP_STAMPS)/eco_route $(TOP_ECO)/eco_shift.odb $(TOP_RESULTS)/6_final.odb \
	  flow/vpp_top/eco_route_guides.tcl flow/scripts/eco_changed.tcl flow/vpp_top/pre_grt.tcl -- \
	  $(ROUTE_HOLD) env ECO_ROUTE_CHANGED=$(TOP_RESULTS)/6_final.odb ECO_INPUT=$(TOP_ECO)/eco_shift.odb \
	    ECO_OUTPUT=$(TOP_ECO)/eco_route.odb \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/eco_route_guides.tcl \
	    RUN_LOG_NAME_STEM=eco_route
	$(STAGE) $(TOP_STAMPS)/eco_vt $(TOP_ECO)/eco_route.odb flow/vpp_slice/eco_vt.tcl flow/vpp_slice/eco_settings.tcl \
	  constraints/vpp_top_func.sdc $(TOP_SLICE_LIBS) -- \
	  $(TOP_ECO_VT) ECO_INPUT=$(TOP_ECO)/eco_route.odb \
	    ECO_SPEF_OUTPUT=$(TOP_ECO)/eco_route.spef ECO_OUTPUT=$(TOP_ECO)/eco_vt.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt
	$(STAGE) $(TOP_STAMPS)/eco_spare $(TOP_ECO)/eco_vt.odb $(TOP_ECO)/eco_route.spef flow/vpp_top/eco_spare.tcl \
	  flow/vpp_slice/eco_settings.tcl flow/scripts/spef_without.py constraints/vpp_top_func.sdc $(TOP_SLICE_LIBS) -- \
	  $(TOP_ECO_RUN) ECO_INPUT=$(TOP_ECO)/eco_vt.odb ECO_SPEF=$(TOP_ECO)/eco_route.spef \
	    ECO_SDC=$(CURDIR)/constraints/vpp_top_func.sdc ECO_OUTPUT=$(TOP_ECO)/eco_spare.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/eco_spare.tcl RUN_LOG_NAME_STEM=eco_spare
	$(STAGE) $(TOP_STAMPS)/eco_route_again $(TOP_ECO)/eco_spare.odb $(TOP_ECO)/eco_vt.odb flow/scripts/if_changed.sh \
	  flow/vpp_top/eco_route_guides.tcl flow/scripts/eco_changed.tcl flow/vpp_top/pre_grt.tcl -- \
	  flow/scripts/if_changed.sh $(TOP_ECO)/eco_spare.odb $(TOP_ECO)/eco_vt.odb $(TOP_ECO)/eco_route_again.odb -- \
	  $(ROUTE_HOLD) env ECO_ROUTE_CHANGED=$(TOP_ECO)/eco_vt.odb ECO_INPUT=$(TOP_ECO)/eco_spare.odb \
	    ECO_OUTPUT=$(TOP_ECO)/eco_route_again.odb \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_AGAIN_CORES) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/eco_route_guides.tcl \
	    RUN_LOG_NAME_STEM=eco_route_again
	$(STAGE) $(TOP_STAMPS)/eco_vt_again $(TOP_ECO)/eco_route_again.odb $(TOP_ECO)/eco_vt.odb flow/scripts/if_changed.sh \
	  flow/vpp_slice/eco_vt.tcl flow/vpp_slice/eco_settings.tcl constraints/vpp_top_func.sdc $(TOP_SLICE_LIBS) -- \
	  flow/scripts/if_changed.sh $(TOP_ECO)/eco_route_again.odb $(TOP_ECO)/eco_vt.odb $(TOP_ECO)/6_1_fill.odb -- \
	  $(TOP_ECO_VT) ECO_INPUT=$(TOP_ECO)/eco_route_again.odb \
	    ECO_SPEF_OUTPUT=$(TOP_ECO)/eco_route_again.spef ECO_OUTPUT=$(TOP_ECO)/6_1_fill.odb \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_again
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(STAGE) $(TOP_STAMPS)/eco_finish $(TOP_ECO)/6_1_fill.odb $(TOP_SLICE_GDS) -- \
	  $(MAKE) --no-print-directory top-run-eco-finish

.PHONY: top-run-eco-finish
top-run-eco-finish:
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) --no-print-directory top-report TOP_STAGE=6_final TOP_VARIANT=eco

top-gds: top-eco

TOP_STAGE ?= 3_place
TOP_VARIANT ?= base

top-report:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/report.tcl \
	  RUN_LOG_NAME_STEM=top_$(TOP_STAGE) TOP_STAGE=$(TOP_STAGE)
	cat $(TOP_WORK)/reports/asap7/vpp_top/$(TOP_VARIANT)/top_$(TOP_STAGE).rpt

TOP_IMAGE_STAGE ?= 6_final

top-image:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/image.tcl RUN_LOG_NAME_STEM=top_image \
	  OPENROAD_CMD="env QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui -threads $(TOP_CORES)" \
	  TOP_STAGE=$(TOP_IMAGE_STAGE) TOP_IMAGE=$(abspath $(TOP_WORK))/vpp_top_$(TOP_IMAGE_STAGE).png

# SUPPLY SOURCES
# The crossings of the SoC's M8 straps with the top's M7 straps, for the sign-off drop run.
top-power-sources:
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_SOURCES=$(TOP_REPORTS)/top_power_sources.toml \
	  openroad -no_init -exit -threads 1 flow/scripts/top_power_sources.tcl

# GRID DROP ESTIMATE
# The routed top's supply wiring is drawn again from TOP_IR_PDN and solved at the sign-off run's
# instance power, fed at the crossings that top-power-sources lists. Grids are compared this way
# before a full run; the figure is an estimate beside sign-off's own. The deck's V6.M7.AUX.2 marks
# every cut inside a wide M7 strap, those of the grid that passed sign-off's DRC at b7831f0 too, so
# the clip check lists it and fails on any other rule.
TOP_IR_ODB ?= $(TOP_ECO)/6_final.odb
TOP_IR_PDN ?= flow/vpp_top/pdn.tcl
TOP_IR_SIGNOFF ?= build/signoff/vpp_top
TOP_IR_SLICE_SIGNOFF ?= build/signoff/vpp_slice
TOP_IR_WORK ?= $(TOP_WORK)/grid_ir

top-grid-ir:
	mkdir -p $(TOP_IR_WORK)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/grid_rebuild.tcl RUN_LOG_NAME_STEM=top_grid_rebuild_$(notdir $(TOP_IR_WORK)) \
	  TOP_IR_ODB=$(abspath $(TOP_IR_ODB)) TOP_IR_PDN=$(if $(TOP_IR_PDN),$(abspath $(TOP_IR_PDN))) \
	  TOP_IR_GRID=$(abspath $(TOP_IR_WORK))/grid.odb
	$${PYTHON_EXE} flow/vpp_top/grid_clip.py $(TOP_IR_WORK)/grid.clip --allow V6.M7.AUX.2
	TOP_ODB=$(TOP_IR_WORK)/grid.odb TOP_SOURCES=$(TOP_IR_WORK)/sources.toml \
	  openroad -no_init -exit -threads 1 flow/scripts/top_power_sources.tcl
	slice_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(TOP_IR_SLICE_SIGNOFF)/report.json) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_top/grid_ir.tcl RUN_LOG_NAME_STEM=top_grid_ir_$(notdir $(TOP_IR_WORK)) \
	  TOP_IR_GRID=$(abspath $(TOP_IR_WORK))/grid.odb TOP_IR_SOURCES=$(abspath $(TOP_IR_WORK))/sources.toml \
	  TOP_IR_POWER=$(abspath $(TOP_IR_SIGNOFF))/power/instances.tsv TOP_IR_OUT=$(abspath $(TOP_IR_WORK))/ir \
	  TOP_IR_SLICE_MW=$$slice_mw
	$(MAKE) --no-print-directory top-ir-map TOP_IR_RUN=$(TOP_IR_WORK) TOP_IR_MAP=$(TOP_IR_WORK)/vpp_top_ir.png

# DROP MAP
# Drawn from the voltage files of a sign-off run or of top-grid-ir, on the sign-off run's placement.
TOP_IR_RUN ?= $(TOP_IR_SIGNOFF)
TOP_IR_MAP ?= $(TOP_WORK)/vpp_top_ir.png

top-ir-map:
	python3 flow/vpp_top/ir_map.py $(TOP_IR_RUN) --def $(TOP_IR_SIGNOFF)/layout/final.def \
	  --lef $(TOP_SLICE_LEF) --out $(TOP_IR_MAP)

# EARLY SIGN-OFF
top-early:
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOP_CORES) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# LAYOUT SIGN-OFF
# Decks are left out until the rest passes, because they take most of a top run.
TOP_SIGNOFF_CHECKS := placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained

top-signoff: top-eco
	signoff run $(TOP_SIGNOFF_CONFIG) -D slice_views=$(TOP_SLICE_VIEWS) -D results=$(TOP_RESULTS) \
	  -D layout_results=$(TOP_ECO) \
	  --only $(TOP_SIGNOFF_CHECKS) \
	  --out $(TOP_WORK)/signoff_trial -j $(TOP_CORES)

ci-top: top-place top-early
