# HAND-OFF VIEWS
# What the chip team takes for each level: layout, abstract, timing models and constraints of every sign-off
# mode, netlist, parasitics and chain order, with the flops kept off the chains and the IR maps of the top.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_JOBS ?= 4
HANDOFF_LEVELS := dwe_tile dwe_top
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast

# The top's registers in shift and capture are clocked by the shift phases, which are generated inside the block,
# and write_timing_model writes no check or clock-to-output arc of a register whose clock enters at no port, so
# the top has timing models of func alone and its test modes are given by its SDC.
HANDOFF_MODEL_MODES_dwe_tile := func shift capture
HANDOFF_MODEL_MODES_dwe_top := func
HANDOFF_MODEL_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODEL_MODES_$(level)),$(level)-$(mode)))
HANDOFF_RESULTS_dwe_tile ?= $(TILE_RESULTS)
HANDOFF_RESULTS_dwe_top ?= $(TOP_RESULTS)
HANDOFF_MAP_FILES := $(foreach peak,functional shift,$(foreach rail,VDD VSS,ir_$(peak)_$(rail).csv ir_$(peak)_$(rail).png)) \
  ir_summary.csv

.PHONY: handoff handoff-views handoff-check handoff-views-damaged

# The IR maps are not stamped and take most of an hour, so they are made only when a map is missing.
HANDOFF_MAP_TABLES = $(addprefix $(POWER_MAPS)/,$(filter %.csv,$(HANDOFF_MAP_FILES)))
handoff: tile top
	$(if $(filter-out $(wildcard $(HANDOFF_MAP_TABLES)),$(HANDOFF_MAP_TABLES)),$(MAKE) --no-print-directory ir-maps)
	$(MAKE) --no-print-directory handoff-views

# SESSIONS
# One OpenROAD session a view with one thread, at most HANDOFF_JOBS side by side. The sessions keep their logs
# and objects under HANDOFF_WORK, away from the stamps and logs of the build.
HANDOFF_ORFS_dwe_tile = $(TILE_ORFS) WORK_HOME=$(HANDOFF_WORK)/dwe_tile NUM_CORES=1
HANDOFF_ORFS_dwe_top = $(TOP_ORFS) WORK_HOME=$(HANDOFF_WORK)/dwe_top NUM_CORES=1

# the typical corner, which neither flow loads, with the tile's view of it at the top
HANDOFF_TYPICAL_dwe_tile = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
HANDOFF_TYPICAL_dwe_top = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/dwe_tile_typical.lib'

# the extraction of a corner where the final stage wrote one, else the level's single extraction
handoff_spef = $(or $(wildcard $(HANDOFF_RESULTS_$(1))/6_final_$(2).spef),$(HANDOFF_RESULTS_$(1))/6_final.spef)

# $(1) level, $(2) mode
handoff_vars = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_RESULTS=$(HANDOFF_RESULTS_$(1)) \
  HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK_DIR=$(HANDOFF_WORK)/$(1)

# $(1) name, $(2) command
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	@start=$$(date +%s); \
	log=$(HANDOFF_WORK)/logs/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then \
	  echo "handoff $(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '^(\[ERROR|Error)' $$log | head -n 3; \
	  echo "handoff $(1): FAILED after $$(( $$(date +%s) - start )) s (log: $$log)"; \
	  exit 1; \
	fi
endef

# CONSTRAINTS
# The mode's SDC on the final database with the tree built and the flow's corners loaded, written out by
# write_sdc, so that a session without the sign-off tool's script reads it. The delays that the mode counts
# from the tree's mean arrival keep their reference pin, a register clock pin of the level's netlist.
# $(1) level, $(2) mode
define handoff_sdc_rule
handoff-sdc-$(1)-$(2):
	$$(call handoff_session,$(1)_$(2)_sdc,$$(HANDOFF_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$(2) $$(call handoff_vars,$(1),$(2)) HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1).sdc \
	  HANDOFF_SPEFS='$$(foreach corner,slow fast,$$(corner) $$(call handoff_spef,$(1),$$(corner)))')
endef

# TIMING MODELS
# $(1) level, $(2) mode, $(3) corner
define handoff_model_rule
handoff-lib-$(1)-$(2)-$(3): handoff-sdc-$(1)-$(2)
	$$(call handoff_session,$(1)_$(2)_$(3)_lib,$$(HANDOFF_ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_liberty.tcl \
	  RUN_LOG_NAME_STEM=handoff_lib_$(2)_$(3) CORNERS=$(3) $$(if $$(filter typical,$(3)),$$(HANDOFF_TYPICAL_$(1))) \
	  $$(call handoff_vars,$(1),$(2)) HANDOFF_VIEWS_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_views.sdc \
	  HANDOFF_SPEF=$$(call handoff_spef,$(1),$(3)) \
	  $(if $(filter dwe_tile,$(1)),HANDOFF_FLOW_LIB=$(HANDOFF_RESULTS_dwe_tile)/dwe_tile_$(3).lib))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODEL_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_model_rule,$(level),$(mode),$(corner))))))

# TOP ABSTRACT AND FLOPS OFF THE CHAINS
handoff-lef-dwe_top:
	$(call handoff_session,dwe_top_lef,$(HANDOFF_ORFS_dwe_top) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_lef $(call handoff_vars,dwe_top,func))

handoff-unchained-dwe_top:
	$(call handoff_session,dwe_top_unchained,$(HANDOFF_ORFS_dwe_top) run RUN_SCRIPT=$(CURDIR)/flow/dwe_top/unchained_flops.tcl \
	  RUN_LOG_NAME_STEM=handoff_unchained CORNERS=slow $(call handoff_vars,dwe_top,func))

# COPIES
HANDOFF_COPIES_dwe_tile := 6_final.gds dwe_tile.lef 6_final.v 6_final.spef scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),dwe_tile_clock_$(corner).txt)
HANDOFF_COPIES_dwe_top := 6_final.gds 6_final.v 6_final.spef $(notdir $(wildcard $(HANDOFF_RESULTS_dwe_top)/6_final_*.spef)) \
  scan_chains.txt

handoff-copy-%:
	cp $(addprefix $(HANDOFF_RESULTS_$*)/,$(HANDOFF_COPIES_$*)) $(HANDOFF)/$*/

handoff-copy-maps:
	cp $(addprefix $(POWER_MAPS)/,$(HANDOFF_MAP_FILES)) $(HANDOFF)/ir_maps/

HANDOFF_STEPS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODEL_MODES_$(level)), \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(level)-$(mode)-$(corner)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode))) \
  handoff-lef-dwe_top handoff-unchained-dwe_top $(addprefix handoff-copy-,$(HANDOFF_LEVELS) maps)

# Every view is tried, so that one failure does not hide another, and the check then reports every view.
handoff-views:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) ir_maps) $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_LEVELS))
	@start=$$(date +%s); \
	failed=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_STEPS) || failed=1; \
	echo "handoff views: $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory handoff-check || failed=1; \
	if [ $$failed = 0 ]; then echo "HANDOFF PASS: $(HANDOFF)"; else echo "HANDOFF FAIL"; fi; \
	exit $$failed

# CHECK
# Every listed file is there and not empty, a plain OpenSTA session reads every model, and another reads each
# SDC on its level's netlist with the kit's slow cells (and the tile's model of the same mode at the top)
# without a message.
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODEL_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib))
HANDOFF_FILES_dwe_tile := $(HANDOFF_COPIES_dwe_tile) $(call HANDOFF_MODELS,dwe_tile) \
  $(foreach mode,$(HANDOFF_MODES),dwe_tile_$(mode).sdc)
HANDOFF_FILES_dwe_top := $(HANDOFF_COPIES_dwe_top) dwe_top.lef unchained_flops.txt $(call HANDOFF_MODELS,dwe_top) \
  $(foreach mode,$(HANDOFF_MODES),dwe_top_$(mode).sdc)
HANDOFF_FILES := $(addprefix dwe_tile/,$(HANDOFF_FILES_dwe_tile)) $(addprefix dwe_top/,$(HANDOFF_FILES_dwe_top)) \
  $(addprefix ir_maps/,$(HANDOFF_MAP_FILES))

HANDOFF_CHECK = sta -no_init -no_splash -exit -threads 1 $(CURDIR)/flow/common/handoff_check.tcl
HANDOFF_CHECK_LIBERTY_dwe_top = $(HANDOFF)/dwe_tile/dwe_tile_$(1)_slow.lib
# $(1) level, $(2) mode, $(3) SDC
HANDOFF_SDC_CHECK = CHECK_VIEW=sdc CHECK_LABEL='$(1) $(2) sdc' CHECK_SDC=$(3) CHECK_NETLIST=$(HANDOFF)/$(1)/6_final.v \
  CHECK_DESIGN=$(1) CHECK_LIBERTY='$(LIBERTY_slow) $(call HANDOFF_CHECK_LIBERTY_$(1),$(2))' $(HANDOFF_CHECK)

handoff-check-sdc-%:
	@mkdir -p $(HANDOFF_WORK)/check
	@$(call HANDOFF_SDC_CHECK,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(HANDOFF)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).sdc) \
	  > $(HANDOFF_WORK)/check/sdc_$*.log 2>&1; \
	echo $$? > $(HANDOFF_WORK)/check/sdc_$*.status

HANDOFF_SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-check-sdc-$(level)-$(mode)))

handoff-check:
	@rm -rf $(HANDOFF_WORK)/check && mkdir -p $(HANDOFF_WORK)/check
	@failed=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF)/$$file ]; then \
	    echo "FAIL  handoff $$file: missing or empty"; \
	    failed=1; \
	  fi; \
	done; \
	for pair in $(HANDOFF_MODEL_PAIRS); do \
	  level=$${pair%%-*}; \
	  mode=$${pair#*-}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    file=$(HANDOFF)/$$level/$${level}_$${mode}_$${corner}.lib; \
	    CHECK_VIEW=liberty CHECK_LABEL="$$level $$mode $$corner liberty" CHECK_FILE=$$file CHECK_CELL=$$level \
	      $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check/lib_$${level}_$${mode}_$${corner}.log 2>&1 || failed=1; \
	    grep -hE '^(PASS|FAIL)  ' $(HANDOFF_WORK)/check/lib_$${level}_$${mode}_$${corner}.log \
	      || { echo "FAIL  handoff $$level $$mode $$corner liberty: no verdict"; failed=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_SDC_CHECKS); \
	for check in $(patsubst handoff-check-sdc-%,%,$(HANDOFF_SDC_CHECKS)); do \
	  log=$(HANDOFF_WORK)/check/sdc_$$check.log; \
	  grep -hE '^(PASS|FAIL)  |^  (Warning|Error)' $$log || echo "FAIL  handoff $$check sdc: no verdict (log: $$log)"; \
	  if [ "$$(cat $(HANDOFF_WORK)/check/sdc_$$check.status 2>/dev/null)" != 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$failed

# The SDC check must fail on a hand-off SDC in which one port has a name that the tile does not have.
handoff-views-damaged:
	@mkdir -p $(HANDOFF_WORK)/damaged
	tclsh tests/cases/rename_sdc_port.tcl $(HANDOFF)/dwe_tile/dwe_tile_func.sdc $(HANDOFF_WORK)/damaged/dwe_tile_func.sdc \
	  'in_pair[0]' 'in_pair_damaged[0]'
	$(call check_must_fail,handoff_sdc,$(call HANDOFF_SDC_CHECK,dwe_tile,func,$(HANDOFF_WORK)/damaged/dwe_tile_func.sdc),^FAIL  handoff dwe_tile func sdc: [0-9]+ errors or warnings .*port .in_pair_damaged\[0\]. not found)
