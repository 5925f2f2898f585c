FLOW_HOME ?= /opt/orfs/flow

# TOP FLOW
TOP_CONFIG := $(CURDIR)/flow/dwe_top/config.mk
TOP_WORK := $(CURDIR)/build/dwe_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/dwe_top/base
TOP_NUM_CORES ?= 12

# TILE VIEWS
# the tile flow's products unless make is given others
TILE_VIEWS ?= $(CURDIR)/build/dwe_tile/results/asap7/dwe_tile/base
TILE_LEF ?= $(TILE_VIEWS)/dwe_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/dwe_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/dwe_tile_fast.lib
TILE_CLOCK_SLOW ?= $(TILE_VIEWS)/dwe_tile_clock_slow.txt
TILE_CLOCK_FAST ?= $(TILE_VIEWS)/dwe_tile_clock_fast.txt
TILE_GDS ?= $(TILE_VIEWS)/6_final.gds
TILE_SCAN_CHAINS ?= $(TILE_VIEWS)/scan_chains.txt

# DFFHQx4 has no scan twin, and the lockup latches keep the kit cell of their wrapper as the clock gates do.
# The platform assigns DONT_USE_CELLS outright, so the list is given on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DFFHQx4*

# Every ORFS call starts from a clean make state, so that a variable given to this make reaches ORFS only
# where it is passed on here.
TOP_ORFS = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
  TMPDIR=/tmp $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) \
  TILE_LIB_FAST=$(TILE_LIB_FAST) \
  TILE_GDS=$(wildcard $(TILE_GDS)) \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS)

# the shared script that the floorplan sources
TOP_COMMON := flow/common/scan.tcl
TOP_TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)

# stage inputs beside the previous stage's stamp
TOP_SYNTH_INPUTS := $(TOP_CONFIG) constraints/dwe_top.sdc $(TOP_TILE_VIEWS)
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(TOP_COMMON) $(TOP_TILE_VIEWS) \
  $(addprefix flow/dwe_top/,stack.tcl die_area.tcl scan_swap.tcl macros.tcl blockages.tcl tile_cells.tcl pdn.tcl)
TOP_PLACE_INPUTS := $(TOP_CONFIG) $(wildcard $(TILE_SCAN_CHAINS)) \
  $(addprefix flow/dwe_top/,pins.tcl global_place.tcl scan_stitch.tcl scan_crossings.tcl resize.tcl)
TOP_CTS_INPUTS := $(TOP_CONFIG) $(TILE_CLOCK_SLOW) $(TILE_CLOCK_FAST) \
  $(addprefix flow/dwe_top/,cts_setup.tcl scan_crossings.tcl cts.tcl clock_checks.tcl)
TOP_ROUTE_INPUTS := $(TOP_CONFIG)
TOP_FINISH_INPUTS := $(TOP_CONFIG) $(wildcard $(TILE_GDS)) $(addprefix flow/dwe_top/,final_report.tcl final_timing.tcl)
TOP_ECO_INPUTS := $(TOP_CONFIG) flow/common/eco_parasitics.tcl \
  $(addprefix flow/dwe_top/,eco_lib.tcl eco.tcl eco_extract.tcl eco_slew.tcl)

# each stage with the stages after it, whose outputs a rebuild removes
TOP_LATER_synth := synth floorplan place cts route finish eco
TOP_LATER_floorplan := floorplan place cts route finish eco
TOP_LATER_place := place cts route finish eco
TOP_LATER_cts := cts route finish eco
TOP_LATER_route := route finish eco
TOP_LATER_finish := finish eco
TOP_LATER_eco := eco
# synthesis keeps the canonical RTLIL that its stamp hashes, and overwrites the rest
TOP_CLEAN_synth :=
TOP_CLEAN_floorplan := clean_floorplan
TOP_CLEAN_place := clean_place
TOP_CLEAN_cts := clean_cts
TOP_CLEAN_route := clean_route
TOP_CLEAN_finish := clean_finish
TOP_CLEAN_eco :=

# CONTENT STAMPS
# A stage runs when the hash of its inputs' contents, chained with the previous stage's stamp and the
# settings, differs from its own stamp. The stale ORFS outputs of that stage and of every later stage are
# removed first, ORFS is called for that only where a stage has outputs to remove, since ORFS without a
# target runs the whole flow, and ORFS is then called through its do- targets, which ignore file dates.
# The stage's command, with the checkout's path taken out, is hashed too: r21's change to the placement's
# command alone left the stamp as it was, and the top's placement was not redone. The tile views' paths are
# hashed with the checkout's path taken out as well: hashed as they stood, a checkout at another path rebuilt
# the top from its synthesis although no input had changed.
# $(1) stage, $(2) previous stage, $(3) input files, $(4) command
top_recipe = $(subst ','\'',$(subst $(CURDIR)/,,$(1)))
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$(cat $(if $(2),$(TOP_STAMPS)/$(2)) $(3) | cat - <(echo '$(TOP_DONT_USE) $(subst $(CURDIR)/,,$(TOP_TILE_VIEWS))'; echo '$(call top_recipe,$(4))') | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "dwe_top $(1) is current"; \
	else \
	  echo "dwe_top $(1) is stale, rebuilding from it"; \
	  rm -f $(addprefix $(TOP_STAMPS)/,$(TOP_LATER_$(1))) && \
	  $(if $(strip $(foreach stage,$(TOP_LATER_$(1)),$(TOP_CLEAN_$(stage)))),( $(TOP_ORFS) $(foreach stage,$(TOP_LATER_$(1)),$(TOP_CLEAN_$(stage))) ) &&) \
	  ( $(4) ) && \
	  echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-eco top-bumps top clean-top \
  check-eco-slew-damaged check-clock-guard-damaged

# Synthesis compares the canonical RTLIL that Yosys reads from the sources, so only files that the top
# elaborates count.
top-synth:
	$(TOP_ORFS) do-yosys-canonicalize
	$(call top_stage,synth,,$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil $(TOP_SYNTH_INPUTS),rm -f $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) && $(TOP_ORFS) do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS) do-floorplan)

# Timing-driven global placement repairs the design virtually and keeps that repair, and with the slew limit on
# the tile's input pins it placed the top so that the core clock mux drove the top's registers at 227.5 ps of
# slew; the top then needed 12.55% hold buffers and missed port skew and clock spread (r20). Global placement
# therefore reads the tile's views without that limit, and design repair reads it from the placement's
# resizing step on, where it buffers the long hops to the tiles.
TOP_GP_VIEWS := $(TOP_WORK)/global_place_views
TOP_GP_ORFS = $(TOP_ORFS) TILE_LIB_SLOW=$(TOP_GP_VIEWS)/dwe_tile_slow.lib TILE_LIB_FAST=$(TOP_GP_VIEWS)/dwe_tile_fast.lib
top-place: top-floorplan top-bumps
	$(call top_stage,place,floorplan,$(TOP_PLACE_INPUTS),rm -rf $(TOP_GP_VIEWS) && mkdir -p $(TOP_GP_VIEWS) && grep -v '^ *max_transition :' $(TILE_LIB_SLOW) > $(TOP_GP_VIEWS)/dwe_tile_slow.lib && grep -v '^ *max_transition :' $(TILE_LIB_FAST) > $(TOP_GP_VIEWS)/dwe_tile_fast.lib && $(TOP_GP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

top-cts: top-place
	$(call top_stage,cts,place,$(TOP_CTS_INPUTS),$(TOP_ORFS) TILE_CLOCK_SLOW=$(TILE_CLOCK_SLOW) TILE_CLOCK_FAST=$(TILE_CLOCK_FAST) do-cts)

top-route: top-cts
	$(call top_stage,route,cts,$(TOP_ROUTE_INPUTS),$(TOP_ORFS) do-route)

top-finish: top-route
	$(call top_stage,finish,route,$(TOP_FINISH_INPUTS),$(TOP_ORFS) do-finish do-gds)

# The ECO repairs the last slew, setup and hold misses on the routed database, with its parasitics extracted
# beforehand, into the file that the finish report reads. Its slew passes then check the routed result with
# its own extraction, and repair and route again where a pin is near the slew limit; the last pass only
# checks. The finish report and the GDS are then written again from the result.
TOP_SLEW_PASSES := 3
top_slew_pass = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract_$(1) && \
  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco_slew.tcl ECO_SLEW_PASS=$(1) ECO_SLEW_PASSES=$(TOP_SLEW_PASSES) \
  RUN_LOG_NAME_STEM=6_eco_slew_$(1)
top-eco: top-finish
	$(call top_stage,eco,finish,$(TOP_ECO_INPUTS),$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics && $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco.tcl RUN_LOG_NAME_STEM=6_eco && $(foreach pass,$(shell seq $(TOP_SLEW_PASSES)),$(call top_slew_pass,$(pass)) && ) $(TOP_ORFS) do-6_report do-gds)

# The slew pass's check must fail on a bad input: the routed result with the drivers of its forty longest signal
# nets given the weakest cell of each family, checked in a work folder of its own by a single pass, which only
# checks. The result is extracted before the drivers are weakened: a weaker cell's output pin need not lie
# under the routed wire, and the extraction then drops the net's parasitics (RCX-0114), so that on r20's
# layout the check passed its bad input.
TOP_SLEW_SELFTEST := $(CURDIR)/build/checks/eco_slew
TOP_SLEW_SELFTEST_RESULTS := $(TOP_SLEW_SELFTEST)/results/asap7/dwe_top/base
check-eco-slew-damaged:
	rm -rf $(TOP_SLEW_SELFTEST) && mkdir -p $(TOP_SLEW_SELFTEST_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.odb $(TOP_SLEW_SELFTEST_RESULTS)/
	$(TOP_ORFS) WORK_HOME=$(TOP_SLEW_SELFTEST) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract_damaged
	DAMAGE_IN=$(TOP_SLEW_SELFTEST_RESULTS)/6_1_fill.odb DAMAGE_OUT=$(TOP_SLEW_SELFTEST_RESULTS)/6_1_fill.odb \
	  openroad -no_splash -exit -threads 2 tests/cases/weaken_long_driver.tcl
	$(call check_must_fail,eco_slew,$(TOP_ORFS) WORK_HOME=$(TOP_SLEW_SELFTEST) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/eco_slew.tcl ECO_SLEW_PASS=1 ECO_SLEW_PASSES=1 RUN_LOG_NAME_STEM=6_eco_slew_damaged,ECO: [0-9]+ pins over 288 ps after the last slew pass)

# The tree stage's check that the core clock mux drives its output buffer alone must fail on a bad input: the
# top's placed database, in which the mux still drives the core registers' clock net.
check-clock-guard-damaged:
	$(call check_must_fail,clock_guard,GUARD_ODB=$(TOP_RESULTS)/3_place.odb CLOCK_CHECKS=$(CURDIR)/flow/dwe_top/clock_checks.tcl openroad -no_splash -exit -threads 2 tests/cases/core_mux_guard.tcl,FLW-0852\] the core mux drives [0-9]+ loads)

# bump feed points for the sign-off configuration, from the power grid of the floorplan
top-bumps: top-floorplan
	BUMP_DATABASE=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUTPUT=$(TOP_WORK)/power_sources.toml \
	  openroad -no_init -exit $(CURDIR)/scripts/bump_sources.tcl

top: top-eco

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)
