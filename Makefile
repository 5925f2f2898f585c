SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := tile-place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# TILE FLOW
TILE_CONFIG := $(CURDIR)/flow/dwe_tile/config.mk
TILE_WORK := $(CURDIR)/build/dwe_tile
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_RESULTS := $(TILE_WORK)/results/asap7/dwe_tile/base

# The platform assigns DONT_USE_CELLS outright, so the list is given on the command line. DFFHQx4 has no
# scan twin, which leaves DFFHQNx1 to the flop mapping.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Every ORFS call starts from a clean make state, so that a variable given to this make reaches ORFS only
# where it is passed on here.
TILE_ORFS = cd $(TILE_WORK) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

# stage inputs beside the previous stage's stamp
TILE_SYNTH_INPUTS := $(TILE_CONFIG) constraints/dwe_tile.sdc flow/common/checks.tcl flow/dwe_tile/synth_checks.tcl
TILE_FLOORPLAN_INPUTS := $(TILE_CONFIG) flow/common/scan.tcl $(addprefix flow/dwe_tile/,floorplan.tcl pdn.tcl pins.tcl)
TILE_PLACE_INPUTS := $(TILE_CONFIG) flow/common/scan.tcl flow/common/checks.tcl $(addprefix flow/dwe_tile/,scan_stitch.tcl place_checks.tcl)
TILE_CTS_INPUTS := $(TILE_CONFIG) flow/common/checks.tcl $(addprefix flow/dwe_tile/,cts_setup.tcl cts.tcl)
TILE_ROUTE_INPUTS := $(TILE_CONFIG)
TILE_FINISH_INPUTS := $(TILE_CONFIG)
TILE_ECO_INPUTS := $(TILE_CONFIG) flow/common/checks.tcl flow/common/eco_parasitics.tcl flow/dwe_tile/eco.tcl
TILE_VIEWS_INPUTS := $(TILE_CONFIG) flow/dwe_tile/views.tcl

# each stage with the stages after it, whose outputs a rebuild removes
TILE_LATER_synth := synth floorplan place cts route finish eco views
TILE_LATER_floorplan := floorplan place cts route finish eco views
TILE_LATER_place := place cts route finish eco views
TILE_LATER_cts := cts route finish eco views
TILE_LATER_route := route finish eco views
TILE_LATER_finish := finish eco views
TILE_LATER_eco := eco views
TILE_LATER_views := views
# synthesis keeps the canonical RTLIL that its stamp hashes, and overwrites the rest
TILE_CLEAN_synth :=
TILE_CLEAN_floorplan := clean_floorplan
TILE_CLEAN_place := clean_place
TILE_CLEAN_cts := clean_cts
TILE_CLEAN_route := clean_route
TILE_CLEAN_finish := clean_finish
TILE_CLEAN_eco :=
# the views stage replaces its files in one move, so the top reads the previous views until then
TILE_CLEAN_views :=

# CONTENT STAMPS
# A stage runs when the hash of its inputs' contents, chained with the previous stage's stamp and the
# settings, differs from its own stamp. The stale ORFS outputs of that stage and of every later stage are
# removed first, and ORFS is called for that only where a stage has outputs to remove, since ORFS without
# a target runs the whole flow. ORFS is then called through its do- targets, which ignore file dates.
# The stage's command, with the checkout's path taken out, is hashed too, so that a change to a command alone
# redoes its stage (at the top, r21's change to the placement's command left the stamp as it was).
# $(1) stage, $(2) previous stage, $(3) input files, $(4) command
tile_recipe = $(subst ','\'',$(subst $(CURDIR)/,,$(1)))
define tile_stage
	@mkdir -p $(TILE_STAMPS)
	@hash=$$(cat $(if $(2),$(TILE_STAMPS)/$(2)) $(3) | cat - <(echo '$(TILE_DONT_USE)'; echo '$(call tile_recipe,$(4))') | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "dwe_tile $(1) is current"; \
	else \
	  echo "dwe_tile $(1) is stale, rebuilding from it"; \
	  rm -f $(addprefix $(TILE_STAMPS)/,$(TILE_LATER_$(1))) && \
	  $(if $(strip $(foreach stage,$(TILE_LATER_$(1)),$(TILE_CLEAN_$(stage)))),( $(TILE_ORFS) $(foreach stage,$(TILE_LATER_$(1)),$(TILE_CLEAN_$(stage))) ) &&) \
	  ( $(4) ) && \
	  echo $$hash > $(TILE_STAMPS)/$(1); \
	fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-finish tile-eco tile-views tile tile-figures clean-tile

# Synthesis compares the canonical RTLIL that Yosys reads from the sources, so only files that the tile
# elaborates count, and source positions are left out of it.
tile-synth:
	@mkdir -p $(TILE_WORK)
	$(TILE_ORFS) do-yosys-canonicalize
	$(call tile_stage,synth,,$(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil $(TILE_SYNTH_INPUTS),rm -f $(addprefix $(TILE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) && $(TILE_ORFS) do-yosys do-1_synth)

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,synth,$(TILE_FLOORPLAN_INPUTS),$(TILE_ORFS) do-floorplan)

tile-place: tile-floorplan
	$(call tile_stage,place,floorplan,$(TILE_PLACE_INPUTS),$(TILE_ORFS) do-place)

tile-cts: tile-place
	$(call tile_stage,cts,place,$(TILE_CTS_INPUTS),$(TILE_ORFS) do-cts)

tile-route: tile-cts
	$(call tile_stage,route,cts,$(TILE_ROUTE_INPUTS),$(TILE_ORFS) do-route)

tile-finish: tile-route
	$(call tile_stage,finish,route,$(TILE_FINISH_INPUTS),$(TILE_ORFS) do-finish do-gds)

# The ECO edits the routed database, with its parasitics extracted beforehand, into the file that the finish
# report reads, and the finish report and the GDS are then written again from it.
tile-eco: tile-finish
	$(call tile_stage,eco,finish,$(TILE_ECO_INPUTS),$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics && $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dwe_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco && $(TILE_ORFS) do-6_report do-gds)

# One OpenROAD session a corner. The views are written aside and then moved in, so that the top never reads
# a mixed set.
TILE_VIEWS_NEW := $(TILE_WORK)/views_new
TILE_VIEW = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dwe_tile/views.tcl TILE_VIEWS_DIR=$(TILE_VIEWS_NEW)
tile-views: tile-eco
	$(call tile_stage,views,eco,$(TILE_VIEWS_INPUTS),rm -rf $(TILE_VIEWS_NEW) && mkdir -p $(TILE_VIEWS_NEW) && $(TILE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow && $(TILE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast && $(TILE_VIEW) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' RUN_LOG_NAME_STEM=views_typical && mv $(TILE_VIEWS_NEW)/* $(TILE_RESULTS)/)

# The views stage's bound on the slew that the tile's own wire adds behind an input pin, seen to fail on a copy
# of the tile whose in_pair[0] wire has 200 times its resistance and capacitance.
TILE_VIEWS_SELFTEST := $(CURDIR)/build/checks/views_damaged
TILE_VIEWS_SELFTEST_RESULTS := $(TILE_VIEWS_SELFTEST)/results/asap7/dwe_tile/base
.PHONY: check-views-damaged
check-views-damaged:
	rm -rf $(TILE_VIEWS_SELFTEST) && mkdir -p $(TILE_VIEWS_SELFTEST_RESULTS) $(TILE_VIEWS_SELFTEST)/views
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS_SELFTEST_RESULTS)/
	tclsh tests/cases/load_tile_input.tcl $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS_SELFTEST_RESULTS)/6_final.spef 'in_pair[0]'
	$(call check_must_fail,views,$(TILE_ORFS) WORK_HOME=$(TILE_VIEWS_SELFTEST) run RUN_SCRIPT=$(CURDIR)/flow/dwe_tile/views.tcl TILE_VIEWS_DIR=$(TILE_VIEWS_SELFTEST)/views CORNERS=slow RUN_LOG_NAME_STEM=views_damaged,views: input slew limit -?[0-9]+ ps is under 300 ps)

tile: tile-views

# figures of a saved stage, e.g. make tile-figures TILE_STAGE=3_place
TILE_STAGE ?= 3_place
tile-figures:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/tile_figures.tcl RUN_LOG_NAME_STEM=figures_$(TILE_STAGE) TILE_FIGURES_STAGE=$(TILE_STAGE)

clean-tile:
	rm -rf $(TILE_WORK)

# CHECKS ON EVERY LANDING
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# both levels to GDS from the sources, then sign-off and the project's checks, each counted
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

-include flow/dwe_top/top.mk
-include flow/checks.mk
-include flow/shift.mk
-include flow/power.mk
-include flow/handoff.mk
