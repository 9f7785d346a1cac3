SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
STAGE := flow/scripts/stage.sh

# SLICE REVISION
# The final revision builds from a patched copy of the committed sources.
SLICE_REVISION ?= base
ifeq ($(SLICE_REVISION),final)
SLICE_SOURCE := build/final/src
SLICE_OUTLINE_FROM := build/slice/base/reports/asap7/vpp_slice/base/slice_outline.rpt
else
SLICE_SOURCE := .
endif

include flow/vpp_slice/sources.mk

SLICE_WORK := build/slice/$(SLICE_REVISION)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vpp_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/vpp_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_CONFIG := flow/vpp_slice/config.mk
SLICE_PLACE_CONFIG := $(SLICE_CONFIG) flow/vpp_slice/place.mk
SLICE_LAYOUT_CONFIG := $(SLICE_PLACE_CONFIG) flow/vpp_slice/layout.mk
SLICE_FLOORPLAN_HOOKS := $(addprefix flow/vpp_slice/,geometry.tcl outline.tcl macros.tcl pdn.tcl pins.tcl scan_swap.tcl)
SLICE_PLACE_HOOKS := $(addprefix flow/vpp_slice/,spine_density.tcl post_global_place.tcl scan_stitch.tcl post_place.tcl)
SLICE_CTS_HOOKS := $(addprefix flow/vpp_slice/,pre_cts.tcl clock_root.tcl clock_gates.tcl sram_clock.tcl clock_slew.tcl scan_restitch.tcl scan_leaves.tcl post_cts.tcl)

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(SLICE_WORK) SLICE_SOURCE=$(SLICE_SOURCE) SLICE_OUTLINE_FROM=$(SLICE_OUTLINE_FROM) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: all ci ci-function ci-slice ci-top-early bench check early signoff reset-x scan-slice scan-top signoff-checks
.PHONY: slice-synth slice-floorplan slice-place slice-place-check slice-cts slice-grt slice-route slice-finish slice-eco slice-abstract
.PHONY: slice-synth-final final-source slice-image slice-power-sources

all: ci-slice

# BENCH
bench:
	signoff run signoff/vpp_slice.toml --only lock,design,bench
	signoff run signoff/vpp_top.toml --only lock,design,bench

# FINAL SOURCES
final-source:
	$(STAGE) build/final/stamps/source $(wildcard rtl/*.sv constraints/*.sdc) eco/final.patch -- \
	  bash -c 'rm -rf build/final/src && mkdir -p build/final/src && \
	    cp -r rtl constraints build/final/src/ && \
	    patch -p1 -d build/final/src < eco/final.patch'

slice-synth-final: final-source
	$(MAKE) slice-synth SLICE_REVISION=final

# SLICE SYNTHESIS
slice-synth:
	$(STAGE) $(SLICE_STAMPS)/synth $(addprefix $(SLICE_SOURCE)/rtl/,$(SLICE_RTL_FILES)) \
	  flow/scripts/synth.tcl $(SLICE_CONFIG) flow/vpp_slice/sources.mk -- \
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys
	grep -E "cells$$|Chip area" $(SLICE_REPORTS)/synth_stat.txt

# SLICE FLOORPLAN
# The constraints join the netlist here, so a change to them reruns no synthesis.
slice-floorplan: slice-synth
	cp $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(STAGE) $(SLICE_STAMPS)/floorplan $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc \
	  $(SLICE_FLOORPLAN_HOOKS) $(SLICE_PLACE_CONFIG) $(SLICE_OUTLINE_FROM) -- \
	  $(SLICE_ORFS) do-1_synth do-floorplan

# SLICE PLACEMENT
slice-place: slice-floorplan
	$(STAGE) $(SLICE_STAMPS)/place $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_HOOKS) $(SLICE_PLACE_CONFIG) -- \
	  $(SLICE_ORFS) do-place
	$(MAKE) slice-place-check

# The placed slice fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
slice-place-check:
	for mode in func shift; do \
	  $(STAGE) $(SLICE_STAMPS)/check_$$mode $(SLICE_RESULTS)/3_place.odb \
	    $(SLICE_SOURCE)/constraints/vpp_slice_$$mode.sdc flow/scripts/check_slice.tcl -- \
	    env CHECK_MODE=$$mode CHECK_SDC=$(SLICE_SOURCE)/constraints/vpp_slice_$$mode.sdc \
	      CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_OUT=$(SLICE_REPORTS)/checks \
	      $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_slice.tcl \
	      RUN_LOG_NAME_STEM=check_$$mode; \
	done

# SLICE CLOCK TREE, ROUTING AND FINISH
slice-cts: slice-place
	$(STAGE) $(SLICE_STAMPS)/cts $(SLICE_RESULTS)/3_place.odb $(SLICE_CTS_HOOKS) $(SLICE_LAYOUT_CONFIG) \
	  $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc -- \
	  $(SLICE_ORFS) do-cts

# Global routing is a stage of its own, judged on its report before detailed
# routing starts. Detailed routing holds about 22 GB on this machine, so with
# ROUTE_LOCK set to a file it waits until no other detailed route holds that
# lock; two at once have run the machine out of memory.
export ROUTE_LOCK ?=
ROUTE_HOLD := flow/scripts/route_hold.sh

slice-grt: slice-cts
	$(STAGE) $(SLICE_STAMPS)/grt $(SLICE_RESULTS)/4_cts.odb $(SLICE_LAYOUT_CONFIG) -- \
	  $(SLICE_ORFS) do-5_1_grt

slice-route: slice-grt
	$(STAGE) $(SLICE_STAMPS)/route $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_LAYOUT_CONFIG) -- \
	  $(ROUTE_HOLD) $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-finish: slice-route
	$(STAGE) $(SLICE_STAMPS)/finish $(SLICE_RESULTS)/5_route.odb $(SLICE_LAYOUT_CONFIG) -- \
	  $(SLICE_ORFS) do-finish do-gds

# SLICE ECO
# The last misses of the routed slice are repaired on its database. With
# SLICE_ECO_STEPS=full: functional repairs first, then hold in the shift mode,
# then every signal net is routed again, and last the misses of that route are
# mended by Vt swaps alone, which leave every wire in place. With
# SLICE_ECO_STEPS=vt only the Vt swaps run, on the routed database itself.
# The Vt step reads its extraction for each corner (ECO_SPEF_BY_CORNER), as
# sign-off and the top's ECO do. Read once, with no corner named, the step's
# fast corner did not match sign-off's: the final build at 38c7fa6 signed off
# with 18 pins 1.9 ps over the 320 ps slew at FF, on one net that the step had
# not seen over its 300 ps bound.
# The base takes the Vt step alone: its clean build at 4610de7 met every timing
# check but one setup endpoint (-4.3 ps) before any ECO, and the full ECO's
# route of every net had taken its own reading from -17.9 to -158.3 ps on the
# b579991 build. The final keeps the full steps, since its routed database at
# 198f114 missed clock pin slew by 87 ps on the gated sampler trees, which no
# Vt swap mends. The result is the flow's eco variant, which the finish steps
# complete.
SLICE_ECO := $(SLICE_WORK)/results/asap7/vpp_slice/eco
SLICE_ECO_RUN := env ECO_SPEF=$(SLICE_RESULTS)/6_final.spef
SLICE_ECO_STEPS ?= $(if $(filter final,$(SLICE_REVISION)),full,vt)
ifeq ($(SLICE_ECO_STEPS),vt)
SLICE_VT_INPUT := $(SLICE_RESULTS)/6_1_fill.odb
else ifeq ($(SLICE_ECO_STEPS),full)
SLICE_VT_INPUT := $(SLICE_ECO)/eco_route.odb
else
$(error SLICE_ECO_STEPS is $(SLICE_ECO_STEPS), not vt or full)
endif

slice-eco: slice-finish
	mkdir -p $(SLICE_ECO)
ifeq ($(SLICE_ECO_STEPS),full)
	$(STAGE) $(SLICE_STAMPS)/eco_func $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
	  flow/vpp_slice/eco_repair.tcl flow/vpp_slice/eco_settings.tcl flow/vpp_slice/clock_slew.tcl \
	  flow/vpp_slice/clock_split.tcl $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc -- \
	  $(SLICE_ECO_RUN) ECO_MODE=func ECO_INPUT=$(SLICE_RESULTS)/6_final.odb \
	    ECO_SDC=$(SLICE_SOURCE)/constraints/vpp_slice_func.sdc ECO_OUTPUT=$(SLICE_ECO)/eco_func.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_repair.tcl RUN_LOG_NAME_STEM=eco_func
	$(STAGE) $(SLICE_STAMPS)/eco_shift $(SLICE_ECO)/eco_func.odb \
	  flow/vpp_slice/eco_repair.tcl flow/vpp_slice/eco_settings.tcl $(SLICE_SOURCE)/constraints/vpp_slice_shift.sdc -- \
	  $(SLICE_ECO_RUN) ECO_MODE=shift ECO_INPUT=$(SLICE_ECO)/eco_func.odb \
	    ECO_SDC=$(SLICE_SOURCE)/constraints/vpp_slice_shift.sdc ECO_OUTPUT=$(SLICE_ECO)/eco_shift.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_repair.tcl RUN_LOG_NAME_STEM=eco_shift
	$(STAGE) $(SLICE_STAMPS)/eco_route $(SLICE_ECO)/eco_shift.odb flow/vpp_slice/eco_route.tcl -- \
	  $(ROUTE_HOLD) $(SLICE_ECO_RUN) ECO_INPUT=$(SLICE_ECO)/eco_shift.odb ECO_OUTPUT=$(SLICE_ECO)/eco_route.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
endif
	$(STAGE) $(SLICE_STAMPS)/eco_vt $(SLICE_VT_INPUT) flow/vpp_slice/eco_vt.tcl \
	  flow/vpp_slice/eco_settings.tcl $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc -- \
	  env ECO_SPEF_BY_CORNER=1 ECO_INPUT=$(SLICE_VT_INPUT) ECO_SDC=$(SLICE_SOURCE)/constraints/vpp_slice_func.sdc \
	    ECO_SPEF_OUTPUT=$(SLICE_ECO)/eco_route.spef ECO_OUTPUT=$(SLICE_ECO)/6_1_fill.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vpp_slice/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO)/6_1_fill.sdc
	$(STAGE) $(SLICE_STAMPS)/eco_finish $(SLICE_ECO)/6_1_fill.odb -- \
	  $(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# SLICE ABSTRACT
# Each corner is written in its own session, because with several corners
# loaded every view gets the slow clock-to-output. The three sessions run side
# by side on two threads each; each writes its model at eight pairs of clock
# and data edges (flow/scripts/abstract.tcl), and its log goes beside the views.
SLICE_ABSTRACT := $(SLICE_WORK)/abstract

slice-abstract: slice-eco
	mkdir -p $(SLICE_ABSTRACT)
	pids=""; \
	for corner in slow typical fast; do \
	  $(STAGE) $(SLICE_STAMPS)/abstract_$$corner $(SLICE_ECO)/6_final.odb \
	    $(SLICE_ECO)/6_final.spef $(SLICE_SOURCE)/constraints/vpp_slice_func.sdc flow/scripts/abstract.tcl \
	    flow/scripts/corner_libraries.tcl -- \
	    env FLOW_HOME=$(FLOW_HOME) ABSTRACT_ODB=$(SLICE_ECO)/6_final.odb \
	      ABSTRACT_SDC=$(SLICE_SOURCE)/constraints/vpp_slice_func.sdc ABSTRACT_SPEF=$(SLICE_ECO)/6_final.spef \
	      ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(SLICE_ABSTRACT) \
	      openroad -no_init -exit -threads 2 flow/scripts/abstract.tcl \
	    > $(SLICE_ABSTRACT)/abstract_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typical fast; do \
	  grep -E "^(stage|abstract):" $(SLICE_ABSTRACT)/abstract_$$corner.log || tail -n 20 $(SLICE_ABSTRACT)/abstract_$$corner.log; \
	done; \
	exit $$status
	cp $(SLICE_ECO)/6_final.gds $(SLICE_ABSTRACT)/vpp_slice.gds
	cp $(SLICE_ECO)/6_final.spef $(SLICE_ABSTRACT)/vpp_slice.spef

# SUPPLY SOURCES
# The points where the top's M7 straps cross the slice's M6 straps, written for
# the [power] table of signoff/vpp_slice.toml.
slice-power-sources:
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb SLICE_ODB=$(SLICE_ECO)/6_final.odb \
	  SLICE_SOURCES=$(SLICE_WORK)/slice_power_sources.toml \
	  openroad -python -exit -threads 1 flow/scripts/slice_power_sources.py

# PICTURE
SLICE_IMAGE_SOURCE ?= 3_place
SLICE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_64x256.lef)

slice-image:
	mkdir -p $(SLICE_WORK)/image
	echo "read_db $(SLICE_RESULTS)/$(SLICE_IMAGE_SOURCE).odb; write_def $(SLICE_WORK)/image/vpp_slice.def" | \
	  openroad -no_init -exit -threads $(NUM_CORES)
	$${PYTHON_EXE:-python3} flow/scripts/slice_image.py $(SLICE_WORK)/image/vpp_slice.def \
	  $(SLICE_WORK)/image/vpp_slice.png $(SLICE_LEFS)

# CHECKS
check: slice-place
	openroad -python -exit -threads $(NUM_CORES) flow/check_floorplan.py \
	  $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_place.odb $(SLICE_CONFIG)

early: slice-place
	signoff run signoff/vpp_slice.toml -j $(NUM_CORES) \
	  --early $(SLICE_RESULTS)/3_place.odb --out build/slice/early

ci-slice: slice-place check early

# CONTINUOUS INTEGRATION
# The bench with its mutants, the slice through placement with its checks, and
# the early sign-off run of each level (the top on its synthesized netlist).
ci: ci-function ci-slice ci-top-early

ci-function: reset-x
	signoff lock
	signoff run signoff/vpp_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/ci/top_function
	signoff run signoff/vpp_slice.toml -j $(NUM_CORES) --only lock,design,bench --out build/ci/slice_function

# SIGN-OFF
# Both revisions at both levels from a clean checkout to GDS, the sign-off
# command on all four configurations, then the project's own checks of each
# revision. Every step after the layouts runs, and the target fails at the end
# if any of them failed. SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv.
#
# The base slice is built first, on SIGNOFF_WIDE threads, because the final
# slice starts from its floorplan. The two revisions then run side by side on
# SIGNOFF_CORES threads each: the final slice's detailed route (about 23 GB)
# meets the base top's (about 13 GB), never another slice's. Within a revision
# the slice's sign-off run goes beside the top's layout on SIGNOFF_SLICE_JOBS
# threads of its own, its lines carrying a prefix.
SIGNOFF_ARGS ?=
SIGNOFF_WIDE ?= 14
SIGNOFF_CORES ?= 7
SIGNOFF_SLICE_JOBS ?= 4

signoff:
	$(MAKE) --no-print-directory slice-abstract NUM_CORES=$(SIGNOFF_WIDE)
	status=0; \
	( $(MAKE) --no-print-directory signoff-final NUM_CORES=$(SIGNOFF_CORES) TOP_CORES=$(SIGNOFF_CORES) 2>&1 | \
	    sed -u 's/^/final: /' ) & final_run=$$!; \
	$(MAKE) --no-print-directory signoff-revision NUM_CORES=$(SIGNOFF_CORES) TOP_CORES=$(SIGNOFF_CORES) || status=1; \
	wait $$final_run || status=1; \
	exit $$status

# The final revision's slice and sources, then the same steps as the base's.
signoff-final:
	$(MAKE) --no-print-directory slice-final-abstract
	$(MAKE) --no-print-directory signoff-revision SLICE_REVISION=final

# One revision, its slice's abstract already written: the slice's sign-off
# beside the top's layout, the top's sign-off, the four-state reset run, scan
# shift through every chain, flat timing and the targets.
SIGNOFF_SUFFIX := $(if $(filter final,$(SLICE_REVISION)),_final)

signoff-revision:
	status=0; \
	( signoff run signoff/vpp_slice$(SIGNOFF_SUFFIX).toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_ARGS) 2>&1 | \
	    sed -u 's/^/vpp_slice$(SIGNOFF_SUFFIX) sign-off: /' ) & slice_run=$$!; \
	$(MAKE) --no-print-directory -o slice-abstract top-gds || { wait $$slice_run; echo "signoff: the top's layout failed" >&2; exit 1; }; \
	wait $$slice_run || status=1; \
	signoff run signoff/vpp_top$(SIGNOFF_SUFFIX).toml -j $(TOP_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory scan-slice || status=1; \
	$(MAKE) --no-print-directory scan-top || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# FOUR-STATE RESET RUN
# The revision's own sources: SLICE_REVISION=final runs the patched RTL.
reset-x:
	mkdir -p build/checks_sim/reset_x$(SIGNOFF_SUFFIX)
	iverilog -g2012 -o build/checks_sim/reset_x$(SIGNOFF_SUFFIX)/sim -s vpp_reset_x_tb tb/vpp_reset_x_tb.sv \
	  tb/models/*.sv $(SLICE_SOURCE)/rtl/*.sv
	vvp -n build/checks_sim/reset_x$(SIGNOFF_SUFFIX)/sim
	vvp -n build/checks_sim/reset_x$(SIGNOFF_SUFFIX)/sim +request_at_power_on

# SCAN SHIFT SIMULATION
# Each chain of the final netlists shifts a pattern; the top's run takes the
# slice's netlist for its six slices.
SCAN_SLICE_DB ?= $(SLICE_ECO)/6_final.odb
SCAN_TOP_DB ?= $(TOP_ECO)/6_final.odb

scan-slice:
	python3 flow/checks/scan_shift.py --slice $(SCAN_SLICE_DB) \
	  --slice-chains $(SLICE_REPORTS)/slice_scan_chains.rpt --out build/checks_sim/scan_slice$(SIGNOFF_SUFFIX)

scan-top:
	python3 flow/checks/scan_shift.py --slice $(SCAN_SLICE_DB) \
	  --slice-chains $(SLICE_REPORTS)/slice_scan_chains.rpt \
	  --top $(SCAN_TOP_DB) --top-chains $(TOP_REPORTS)/top_scan_chains.rpt --out build/checks_sim/scan_top$(SIGNOFF_SUFFIX)

# FLAT TIMING AND TARGETS
# Flat timing of the unit and the targets that the sign-off command does not
# measure, read from both levels' full sign-off runs. Both scripts run, and the
# target fails if either does.
SIGNOFF_SLICE_OUT ?= build/signoff/vpp_slice$(SIGNOFF_SUFFIX)
SIGNOFF_TOP_OUT ?= build/signoff/vpp_top$(SIGNOFF_SUFFIX)
CHECKS_WORK := build/checks/$(SLICE_REVISION)

signoff-checks:
	status=0; \
	FLAT_JOBS=2 FLAT_THREADS=4 flow/checks/flat_sta.sh $(SIGNOFF_TOP_OUT) $(SIGNOFF_SLICE_OUT) \
	  $(CHECKS_WORK)/flat || status=1; \
	openroad -python -exit -threads 4 flow/checks/targets.py \
	  --slice-floorplan build/slice/base/results/asap7/vpp_slice/base/2_floorplan.odb \
	  --slice $(SLICE_ECO)/6_final.odb --top $(TOP_ECO)/6_final.odb \
	  --slice-run $(SIGNOFF_SLICE_OUT) --top-run $(SIGNOFF_TOP_OUT) \
	  --flat $(CHECKS_WORK)/flat || status=1; \
	exit $$status

-include flow/vpp_top/top.mk
-include flow/final.mk
-include flow/views.mk

# A fresh make sees the placed slice, so the top synthesizes on views written
# from it.
ci-top-early: ci-slice
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/vpp_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early
