# HAND-OFF VIEWS
# Each level's views are written from the database, GDS and modes that its
# sign-off configuration names, into build/views/<revision>/<level>/.
VIEWS := build/views
VIEWS_READ := FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/signoff_paths.py
VIEWS_CORNERS := slow typical fast
# The thread count is part of every stamp, so it is fixed.
VIEWS_CORES := 2

# A configuration that cannot be read stops make.
views_read = $(shell $(VIEWS_READ) $(1) $(2))$(if $(filter-out 0,$(.SHELLSTATUS)),$(error cannot read $(2) from $(1)))

# DATABASES
# The sign-off configurations name them, so a flow variant named there needs no
# edit here. Each can be given on the command line instead.
VIEWS_SLICE_ODB ?= $(call views_read,signoff/vpp_slice.toml,file odb)
VIEWS_TOP_ODB ?= $(call views_read,signoff/vpp_top.toml,file odb)
VIEWS_SLICE_FINAL_ODB ?= $(call views_read,signoff/vpp_slice_final.toml,file odb)
VIEWS_TOP_FINAL_ODB ?= $(call views_read,signoff/vpp_top_final.toml,file odb)

.PHONY: views views-base views-final views-base-slice views-base-top views-final-slice views-final-top
.PHONY: views-level views-check

views: views-base views-final

views-base: views-base-top

views-final: views-final-top

views-base-slice:
	$(MAKE) --no-print-directory views-level VIEWS_REVISION=base VIEWS_LEVEL=slice \
	  VIEWS_CONFIG=signoff/vpp_slice.toml VIEWS_ODB=$(VIEWS_SLICE_ODB)

views-base-top: views-base-slice
	$(MAKE) --no-print-directory views-level VIEWS_REVISION=base VIEWS_LEVEL=top \
	  VIEWS_CONFIG=signoff/vpp_top.toml VIEWS_ODB=$(VIEWS_TOP_ODB)

views-final-slice: final-source
	$(MAKE) --no-print-directory views-level VIEWS_REVISION=final VIEWS_LEVEL=slice \
	  VIEWS_CONFIG=signoff/vpp_slice_final.toml VIEWS_ODB=$(VIEWS_SLICE_FINAL_ODB)

views-final-top: views-final-slice
	$(MAKE) --no-print-directory views-level VIEWS_REVISION=final VIEWS_LEVEL=top \
	  VIEWS_CONFIG=signoff/vpp_top_final.toml VIEWS_ODB=$(VIEWS_TOP_FINAL_ODB)

# ONE LEVEL OF ONE REVISION
ifdef VIEWS_LEVEL
VIEWS_DESIGN := vpp_$(VIEWS_LEVEL)
VIEWS_OUT ?= $(VIEWS)/$(VIEWS_REVISION)/$(VIEWS_LEVEL)
VIEWS_WORK := $(VIEWS)/$(VIEWS_REVISION)/work/$(VIEWS_LEVEL)
VIEWS_GDS := $(call views_read,$(VIEWS_CONFIG),file gds)
VIEWS_MODES := $(call views_read,$(VIEWS_CONFIG),modes)
VIEWS_FUNC_SDC := $(call views_read,$(VIEWS_CONFIG),sdc func)
# The flow writes the extraction beside the final database.
VIEWS_SPEF := $(VIEWS_ODB:.odb=.spef)
VIEWS_TIMING_SDC := $(VIEWS_WORK)/$(VIEWS_DESIGN)_timing.sdc
VIEWS_FILES := $(addprefix $(VIEWS_DESIGN),.gds .lef .v .spef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
endif

# The top's Liberty reads the slice's own view of the same revision and corner.
ifeq ($(VIEWS_LEVEL),top)
VIEWS_SLICE_LIB = $(VIEWS)/$(VIEWS_REVISION)/slice/vpp_slice_$$corner.lib
endif

# The top's data inputs take a 115 ps edge in its timing views, the slowest that
# the BUFx2 gives at any of them at SS (113.6 ps at test_mode on the routed top
# of b7831f0). The slice's SDC sets its own edge.
VIEWS_TOP_EDGE := 115
VIEWS_TOP_MIN_EDGE := 10

views-level:
	test -s "$(VIEWS_ODB)" || { echo "views: no database '$(VIEWS_ODB)' for the $(VIEWS_REVISION) $(VIEWS_LEVEL)" >&2; exit 1; }
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)

# TIMING VIEW CONSTRAINTS
# The Liberty views stand for the functional mode. write_timing_model would
# count the inputs' driving cell into every arc, so it is taken out.
	grep -v set_driving_cell $(VIEWS_FUNC_SDC) > $(VIEWS_TIMING_SDC)
ifeq ($(VIEWS_LEVEL),top)
	printf 'set_input_transition -%s %s [all_inputs -no_clocks]\n' max $(VIEWS_TOP_EDGE) min $(VIEWS_TOP_MIN_EDGE) \
	  >> $(VIEWS_TIMING_SDC)
endif

# LIBERTY, LEF AND NETLIST
# One corner a session, or every view gets the slow clock-to-output.
	for corner in $(VIEWS_CORNERS); do \
	  $(STAGE) $(VIEWS_WORK)/abstract_$$corner $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_TIMING_SDC) \
	    flow/scripts/abstract.tcl flow/scripts/corner_libraries.tcl $(VIEWS_SLICE_LIB) -- \
	    env FLOW_HOME=$(FLOW_HOME) ABSTRACT_ODB=$(VIEWS_ODB) ABSTRACT_SDC=$(VIEWS_TIMING_SDC) \
	      ABSTRACT_SPEF=$(VIEWS_SPEF) ABSTRACT_LIBS=$(VIEWS_SLICE_LIB) ABSTRACT_CORNER=$$corner \
	      ABSTRACT_OUT=$(VIEWS_OUT) openroad -no_init -exit -threads $(VIEWS_CORES) flow/scripts/abstract.tcl; \
	done

# GDS, SPEF AND SDC
	$(STAGE) $(VIEWS_WORK)/gds $(VIEWS_GDS) -- cp $(VIEWS_GDS) $(VIEWS_OUT)/$(VIEWS_DESIGN).gds
	$(STAGE) $(VIEWS_WORK)/spef $(VIEWS_SPEF) -- cp $(VIEWS_SPEF) $(VIEWS_OUT)/$(VIEWS_DESIGN).spef

# Each mode's constraints are read on the layout and written out resolved, with
# the reference registers of the port budgets named, so that a reader needs no
# part of this flow.
	corner=slow; \
	for mode in $(VIEWS_MODES); do \
	  sdc=$$($(VIEWS_READ) $(VIEWS_CONFIG) sdc $$mode); \
	  $(STAGE) $(VIEWS_WORK)/sdc_$$mode $(VIEWS_ODB) $(VIEWS_SPEF) $$sdc flow/scripts/mode_sdc.tcl \
	    flow/scripts/corner_libraries.tcl $(VIEWS_SLICE_LIB) -- \
	    env FLOW_HOME=$(FLOW_HOME) ABSTRACT_LIBS=$(VIEWS_SLICE_LIB) SDC_ODB=$(VIEWS_ODB) SDC_SPEF=$(VIEWS_SPEF) \
	      SDC_INPUT="$$sdc" SDC_OUTPUT=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$$mode.sdc \
	      openroad -no_init -exit -threads $(VIEWS_CORES) flow/scripts/mode_sdc.tcl; \
	done
	$(MAKE) --no-print-directory views-check

# A stamp does not see its outputs, so a view deleted after its stage ran is
# caught only here: remove the stamp to write it again.
views-check:
	status=0; \
	for view in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_OUT)/$$view ]; then \
	    ls -l $(VIEWS_OUT)/$$view; \
	  else \
	    echo "views: $(VIEWS_OUT)/$$view is missing or empty" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
