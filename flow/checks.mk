# PROJECT CHECKS
# Targets that signoff does not measure: four-state simulation, cell shares, clock arrival spread and flat
# timing across the hierarchy.
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECK_LEVEL ?= dwe_tile
CHECK_RESULTS ?= $(CURDIR)/build/$(CHECK_LEVEL)/results/asap7/$(CHECK_LEVEL)/base
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SDC ?= $(CURDIR)/constraints/$(CHECK_LEVEL).sdc
CHECK_OPENROAD = env FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads 2

# The platform's Liberty lists of a corner (WC, BC or TC), with every flavour that either level uses. ORFS
# prints them from the platform's own configuration.
PLATFORM_LIBERTY = $(shell env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory -s \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/dwe_tile/config.mk \
  WORK_HOME=$(FLAT_WORK)/platform ASAP7_USE_VT='LVT RVT SLVT' print-$(1)_NLDM_LIB_FILES \
  | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
LIBERTY_slow = $(call PLATFORM_LIBERTY,WC)
LIBERTY_fast = $(call PLATFORM_LIBERTY,BC)
LIBERTY_typical = $(call PLATFORM_LIBERTY,TC)

# the top is timed with the tile's views of the same corner
CHECK_LIBERTY_slow = $(if $(filter dwe_top,$(CHECK_LEVEL)),$(TILE_LIB_SLOW))
CHECK_LIBERTY_fast = $(if $(filter dwe_top,$(CHECK_LEVEL)),$(TILE_LIB_FAST))

# $(1) mode, $(2) corner
CHECK_SPREAD = LEVEL=$(CHECK_LEVEL) ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC=$(CHECK_SDC) MODE=$(1) CORNER=$(2) \
  LIBERTY='$(LIBERTY_$(2))' EXTRA_LIBERTY='$(CHECK_LIBERTY_$(2))' $(CHECK_OPENROAD) \
  $(CURDIR)/scripts/check_clock_spread.tcl

.PHONY: check-wells checks check-fourstate check-powerup check-cells check-clock-spread check-selftest check-targets
.PHONY: check-flat-timing check-flat-clock-spread check-trunk-estimate check-trunk-estimate-damaged

checks: check-fourstate check-powerup check-cells check-clock-spread check-flat-timing check-flat-clock-spread check-trunk-estimate

check-fourstate:
	@mkdir -p $(CHECKS_WORK)
	FOURSTATE_OUT=$(CHECKS_WORK)/fourstate scripts/fourstate_sim.sh

check-powerup:
	@mkdir -p $(CHECKS_WORK)
	POWERUP_OUT=$(CHECKS_WORK)/powerup scripts/powerup_sim.sh

check-cells:
	@mkdir -p $(CHECKS_WORK)
	LEVEL=$(CHECK_LEVEL) ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_cells.tcl 2>&1 \
	  | tee $(CHECKS_WORK)/cells_$(CHECK_LEVEL).log

# every mode and corner runs, and any failure fails the target
check-clock-spread:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  log=$(CHECKS_WORK)/clock_spread_$(CHECK_LEVEL)_$(mode)_$(corner).log; \
	  if $(call CHECK_SPREAD,$(mode),$(corner)) > $$log 2>&1; then \
	    grep -E '^(PASS|FAIL|note)' $$log; \
	  else \
	    grep -E '^(PASS|FAIL|note)|Error' $$log; \
	    echo "clock spread $(mode) $(corner) failed (log: $$log)"; \
	    failed=1; \
	  fi;)) \
	exit $$failed

# FLAT TIMING
# The block timed across its hierarchy in OpenSTA: both final netlists, the top's SPEF, the tile's SPEF on
# each tile instance and the top's SDC, in one session for each mode and corner.
FLAT_WORK ?= $(CURDIR)/build/flat
FLAT_TOP_RESULTS ?= $(CURDIR)/build/dwe_top/results/asap7/dwe_top/base
FLAT_TILE_RESULTS ?= $(CURDIR)/build/dwe_tile/results/asap7/dwe_tile/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_SDC ?= $(CURDIR)/constraints/dwe_top.sdc
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast typical
FLAT_SLACK_LIMIT_PS ?= 0
FLAT_SPREAD_LIMIT_PS ?= 100
FLAT_ANNOTATION_LIMIT_PCT ?= 99

# Sessions run side by side with one thread each, since a session spends most of its time in one thread.
FLAT_JOBS ?= 4

# $(1) script, $(2) mode, $(3) corner, $(4) output folder, $(5) inputs in place of the defaults
FLAT_SESSION = MODE=$(2) CORNER=$(3) OUT=$(4) LIBERTY='$(LIBERTY_$(3))' \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) SDC=$(FLAT_SDC) \
  LIMIT_SLACK_PS=$(FLAT_SLACK_LIMIT_PS) LIMIT_SPREAD_PS=$(FLAT_SPREAD_LIMIT_PS) \
  LIMIT_ANNOTATION_PCT=$(FLAT_ANNOTATION_LIMIT_PCT) $(5) \
  sta -no_init -no_splash -exit -threads 1 $(CURDIR)/scripts/$(1)

FLAT_TIMING_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_SPREAD_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# One session a target. Its exit status goes to a file, so that a failed session leaves the others running.
flat-timing-%:
	@mkdir -p $(FLAT_WORK)/timing
	@start=$$(date +%s); \
	$(call FLAT_SESSION,flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_WORK)/timing/$*) \
	  > $(FLAT_WORK)/timing/$*.log 2>&1; \
	echo $$? > $(FLAT_WORK)/timing/$*.status; \
	echo "flat timing $*: $$(( $$(date +%s) - start )) s"

flat-spread-%:
	@mkdir -p $(FLAT_WORK)/spread
	@start=$$(date +%s); \
	$(call FLAT_SESSION,check_clock_spread.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_WORK)/spread/$*) \
	  > $(FLAT_WORK)/spread/$*.log 2>&1; \
	echo $$? > $(FLAT_WORK)/spread/$*.status; \
	echo "flat clock spread $*: $$(( $$(date +%s) - start )) s"

# A session passes on a zero exit status with its verdict line, and anything else fails the target.
check-flat-timing:
	@rm -rf $(FLAT_WORK)/timing
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_TIMING_SESSIONS))
	@failed=0; \
	summary=$(FLAT_WORK)/timing/summary.txt; \
	printf '%-8s %-8s %9s %11s %9s %11s %13s %6s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
	  unconstrained time result > $$summary; \
	for session in $(FLAT_TIMING_SESSIONS); do \
	  log=$(FLAT_WORK)/timing/$$session.log; \
	  cat $(FLAT_WORK)/timing/$$session/summary.txt >> $$summary 2>/dev/null \
	    || echo "$$session no summary (log: $$log)" >> $$summary; \
	  if [ "$$(cat $(FLAT_WORK)/timing/$$session.status)" != 0 ] || ! grep -q '^FLAT TIMING PASS' $$log; then \
	    failed=1; \
	  fi; \
	done; \
	echo "ps, worst slack and total negative slack; time in s"; \
	cat $$summary; \
	grep -h 'worst path' $(addprefix $(FLAT_WORK)/timing/,$(addsuffix .log,$(FLAT_TIMING_SESSIONS))); \
	grep -h '^FAIL' $(addprefix $(FLAT_WORK)/timing/,$(addsuffix .log,$(FLAT_TIMING_SESSIONS))); \
	if [ $$failed = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$failed

check-flat-clock-spread:
	@rm -rf $(FLAT_WORK)/spread
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat-spread-,$(FLAT_SPREAD_SESSIONS))
	@failed=0; \
	verdicts=$(FLAT_WORK)/spread/verdicts.txt; \
	: > $$verdicts; \
	for session in $(FLAT_SPREAD_SESSIONS); do \
	  log=$(FLAT_WORK)/spread/$$session.log; \
	  grep -E '^(PASS|FAIL)  ' $$log | grep -v '^PASS  .* annotation ' >> $$verdicts; \
	  if [ "$$(cat $(FLAT_WORK)/spread/$$session.status)" != 0 ] || ! grep -q '^CLOCK SPREAD PASS' $$log; then \
	    grep -q '^FAIL  ' $$log || echo "FAIL  flat $$session: no verdict (log: $$log)" >> $$verdicts; \
	    failed=1; \
	  fi; \
	done; \
	cat $$verdicts; \
	grep -h 'arrival.*spread' $(addprefix $(FLAT_WORK)/spread/,$(addsuffix .log,$(FLAT_SPREAD_SESSIONS))); \
	grep -h -E '^(flat .*arrival|  .* arrival|PASS  |FAIL  )' \
	  $(addprefix $(FLAT_WORK)/spread/,$(addsuffix .log,$(FLAT_SPREAD_SESSIONS))) \
	  | grep -v '^PASS  .* annotation ' > $(FLAT_WORK)/spread/summary.txt; \
	echo "arrivals of each tile and of the top: $(FLAT_WORK)/spread/summary.txt"; \
	if [ $$failed = 0 ]; then echo "FLAT CLOCK SPREAD PASS"; else echo "FLAT CLOCK SPREAD FAIL"; fi; \
	exit $$failed

# SCAN ENABLE SETTLE
# The latest arrival of scan_en from its pin at every scan flop and clock gate of the flat block, at SS, against
# the wait that the tester takes after each change of scan_en.
SCAN_EN_SETTLE_LIMIT_PS ?= 1250
.PHONY: check-scan-en-settle
check-scan-en-settle:
	@rm -rf $(FLAT_WORK)/scan_en && mkdir -p $(FLAT_WORK)/scan_en
	$(call FLAT_SESSION,scan_en_settle.tcl,capture,slow,$(FLAT_WORK)/scan_en,LIMIT_SETTLE_PS=$(SCAN_EN_SETTLE_LIMIT_PS)) \
	  > $(FLAT_WORK)/scan_en/session.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  |^SCAN_EN SETTLE' $(FLAT_WORK)/scan_en/session.log; \
	if [ $$status = 0 ] && grep -q '^SCAN_EN SETTLE PASS' $(FLAT_WORK)/scan_en/session.log; then exit 0; fi; \
	echo "scan_en settle failed (log: $(FLAT_WORK)/scan_en/session.log)"; exit 1

# TRUNK ESTIMATE
# The top's tree stage balances its clock muxes' outputs with its own figures for the trunks; this compares
# them with the routed trunks, one session a corner on each side (scripts/check_trunk_estimate.tcl).
TRUNK_RESULTS ?= $(CURDIR)/build/dwe_top/results/asap7/dwe_top/base
TRUNK_CTS_SCRIPT ?= $(CURDIR)/flow/dwe_top/cts.tcl
TRUNK_WORK ?= $(CHECKS_WORK)/trunk
TRUNK_LIBERTY_slow = $(TILE_LIB_SLOW)
TRUNK_LIBERTY_fast = $(TILE_LIB_FAST)
# $(1) corner, $(2) side: estimate or routed
TRUNK_SESSION = CORNER=$(1) SOURCE=$(2) LIBERTY='$(LIBERTY_$(1))' EXTRA_LIBERTY='$(TRUNK_LIBERTY_$(1))' \
  SDC=$(CURDIR)/constraints/dwe_top.sdc TABLE=$(TRUNK_WORK)/estimate_$(1).txt CTS_SCRIPT=$(TRUNK_CTS_SCRIPT) \
  $(if $(TRUNK_WIRES_CASE),TRUNK_WIRES_CASE=$(TRUNK_WIRES_CASE)) \
  ODB=$(TRUNK_RESULTS)/$(if $(filter estimate,$(2)),4_cts.odb,6_final.odb) SPEF=$(TRUNK_RESULTS)/6_final.spef \
  $(CHECK_OPENROAD) $(CURDIR)/scripts/check_trunk_estimate.tcl > $(TRUNK_WORK)/$(2)_$(1).log 2>&1

check-trunk-estimate:
	@rm -rf $(TRUNK_WORK) && mkdir -p $(TRUNK_WORK)
	@failed=0; \
	$(foreach corner,slow fast, \
	  if $(call TRUNK_SESSION,$(corner),estimate) && $(call TRUNK_SESSION,$(corner),routed); then \
	    grep -E '^(PASS|FAIL|note)' $(TRUNK_WORK)/estimate_$(corner).log $(TRUNK_WORK)/routed_$(corner).log; \
	  else \
	    grep -hE '^(PASS|FAIL|note)|Error' $(TRUNK_WORK)/estimate_$(corner).log $(TRUNK_WORK)/routed_$(corner).log; \
	    echo "trunk estimate $(corner) failed (logs: $(TRUNK_WORK))"; \
	    failed=1; \
	  fi;) \
	if [ $$failed = 0 ]; then echo "TRUNK ESTIMATE PASS"; else echo "TRUNK ESTIMATE FAIL"; fi; \
	exit $$failed

check-trunk-estimate-damaged:
	$(call check_must_fail,trunk_estimate,$(MAKE) --no-print-directory check-trunk-estimate TRUNK_WORK=$(CHECKS_WORK)/trunk_damaged TRUNK_WIRES_CASE=$(CURDIR)/tests/cases/trunk_wires_m5.tcl,^FAIL  (slow|fast) clk)

# SELF-TEST
# Each check runs on its bad input and must fail there with its own failure line, not by crashing.
# $(1) name, $(2) command, $(3) pattern of the failure line
define check_must_fail
	@mkdir -p $(CHECKS_WORK)
	@log=$(CHECKS_WORK)/selftest_$(1).log; \
	if $(2) > $$log 2>&1; then \
	  echo "selftest $(1): the check passed its bad input"; \
	  exit 1; \
	fi; \
	grep -E '$(3)' $$log | head -n 6; \
	if grep -Eq '$(3)' $$log; then \
	  echo "selftest $(1): failed on its bad input"; \
	else \
	  echo "selftest $(1): failed without its failure line (log: $$log)"; \
	  exit 1; \
	fi
endef

check-selftest:
	$(call check_must_fail,fourstate,FOURSTATE_OUT=$(CHECKS_WORK)/fourstate_unreset scripts/fourstate_sim.sh +skip_register_reset,^fourstate func: reg_ack = )
	$(call check_must_fail,powerup,POWERUP_OUT=$(CHECKS_WORK)/powerup_no_overlap scripts/powerup_sim.sh +no_overlap,^powerup reported: the core performed [0-9]+ accesses for [0-9]+ presented)
	$(call check_must_fail,cells,LEVEL=$(CHECK_LEVEL) ODB=$(CHECK_ODB) DAMAGE=tests/cases/damage_slvt.tcl $(CHECK_OPENROAD) scripts/check_cells.tcl,^FAIL  .*SLVT)
	$(call check_must_fail,clock_spread,LIMIT_SPREAD_PS=1 $(call CHECK_SPREAD,func,slow),^FAIL  )
	@mkdir -p $(FLAT_WORK)/selftest
	$(call check_must_fail,flat_timing_link,tclsh tests/cases/unlink_tile_cell.tcl $(FLAT_TILE_NETLIST) $(FLAT_WORK)/selftest/dwe_tile_unlinked.v && $(call FLAT_SESSION,flat_timing.tcl,func,slow,$(FLAT_WORK)/selftest/link,TILE_NETLIST=$(FLAT_WORK)/selftest/dwe_tile_unlinked.v),^FAIL  flat func slow: 8 instances unlinked)
	$(call check_must_fail,flat_timing_annotation,tclsh tests/cases/drop_tile_spef_nets.tcl $(FLAT_TILE_SPEF) $(FLAT_WORK)/selftest/dwe_tile_half.spef && $(call FLAT_SESSION,flat_timing.tcl,func,slow,$(FLAT_WORK)/selftest/annotation,TILE_SPEF=$(FLAT_WORK)/selftest/dwe_tile_half.spef),^FAIL  flat func slow annotation tile_slot)
	$(call check_must_fail,flat_clock_spread,$(call FLAT_SESSION,check_clock_spread.tcl,func,slow,$(FLAT_WORK)/selftest/spread,LIMIT_SPREAD_PS=1),^FAIL  flat func slow clk: spread)
	$(call check_must_fail,scan_en_settle,$(call FLAT_SESSION,scan_en_settle.tcl,capture,slow,$(FLAT_WORK)/selftest/scan_en,LIMIT_SETTLE_PS=100),^FAIL  scan_en settle slow: [0-9]+ SE pins)
	$(MAKE) --no-print-directory check-eco-slew-damaged
	$(MAKE) --no-print-directory check-views-damaged
	$(MAKE) --no-print-directory check-clock-guard-damaged
	$(MAKE) --no-print-directory check-trunk-estimate-damaged

# floorplan and scan targets of a placed or routed level; the top reads the tile's chain order
CHECK_TARGETS_ODB ?= $(CHECK_RESULTS)/3_place.odb
check-targets:
	LEVEL=$(CHECK_LEVEL) ODB=$(CHECK_TARGETS_ODB) CONFIG=$(CURDIR)/flow/$(CHECK_LEVEL)/config.mk \
	  TILE_CHAINS=$(CURDIR)/build/dwe_tile/results/asap7/dwe_tile/base/scan_chains.txt \
	  $(CHECK_OPENROAD) scripts/check_targets.tcl

# WELL TAPS
# Stands in for sign-off's wells item at the top, which counts a macro's n-wells without its taps.
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
check-wells:
	$(CHECK_PYTHON) scripts/check_wells.py $(CHECK_GDS)

check-wells-damaged:
	$(call check_must_fail,wells,$(CHECK_PYTHON) scripts/check_wells.py $(CHECK_GDS) --remove-taps-in dwe_tile,^FAIL  wells: [0-9]+ n-wells touch no tap)
