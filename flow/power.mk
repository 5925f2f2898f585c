# POWER GRID SOURCES AND IR MAPS
POWER_WORK := $(CURDIR)/build/power
POWER_THREADS ?= 3
POWER_TOP_RESULTS ?= $(CURDIR)/build/dwe_top/results/asap7/dwe_top/base
POWER_TILE_RESULTS ?= $(CURDIR)/build/dwe_tile/results/asap7/dwe_tile/base
POWER_SOURCES ?= $(CURDIR)/signoff/dwe_top.power.toml
POWER_ACTIVITY ?= $(POWER_WORK)/activity
POWER_MAPS ?= $(POWER_WORK)/maps

.PHONY: power-sources power-activity ir-maps ir-maps-damaged

# bump feed points for the sign-off configuration, from the top's grid
power-sources:
	BUMP_DATABASE=$(POWER_TOP_RESULTS)/6_final.odb BUMP_OUTPUT=$(CURDIR)/signoff/dwe_top.power.toml \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/bump_sources.tcl

# activity windows of both peaks, from the workload and shift benches on the routed netlists
POWER_BENCHES := tb/dwe_tb.sv tb/shift_tb_top.sv model/dwe_model.sv scripts/power_workload_tb.sv \
  scripts/power_shift_tb.sv scripts/shift_sim.py scripts/power_activity.py
$(POWER_ACTIVITY)/functional.saif $(POWER_ACTIVITY)/shift.saif &: $(POWER_TOP_RESULTS)/6_final.v \
  $(POWER_TILE_RESULTS)/6_final.v $(POWER_BENCHES)
	python3 scripts/power_activity.py --top-results $(POWER_TOP_RESULTS) --tile-results $(POWER_TILE_RESULTS) \
	  --out $(POWER_ACTIVITY) --threads $(POWER_THREADS)

power-activity: $(POWER_ACTIVITY)/functional.saif $(POWER_ACTIVITY)/shift.saif

IR_MAPS = python3 scripts/ir_maps.py --top-results $(POWER_TOP_RESULTS) \
  --tile-results $(POWER_TILE_RESULTS) --activity $(POWER_ACTIVITY)

ir-maps: power-activity
	$(IR_MAPS) --sources $(POWER_SOURCES) --out $(POWER_MAPS)

# One bump a rail must fail on the drop, not on a crash or a missing file.
ir-maps-damaged: power-activity
	if $(IR_MAPS) --peaks functional --sources tests/cases/ir_sources_damaged.toml \
	  --out $(POWER_WORK)/maps_damaged > $(POWER_WORK)/ir_damaged.txt; then \
	  echo "ir: the damaged source list passed"; \
	  exit 1; \
	fi
	cat $(POWER_WORK)/ir_damaged.txt
	grep -Eq '^ir: functional VDD FAIL: ' $(POWER_WORK)/ir_damaged.txt
	grep -Eq '^ir: FAIL functional VDD [0-9.]+% against ' $(POWER_WORK)/ir_damaged.txt

# GRID COMPARISON
# An estimate for choosing the top's grid, not a check (scripts/grid_compare.tcl): the placed top with the
# grid of GRID_PDN, a fixed load, and the bumps that the grid gives. Compare two grids by their GRID_NAME.
GRID_PDN ?= $(CURDIR)/flow/dwe_top/pdn.tcl
GRID_NAME ?= current
GRID_ODB ?= $(POWER_TOP_RESULTS)/3_place.odb
GRID_TOP_W ?= 12e-3
GRID_TILE_W ?= 5e-3
GRID_WORK = $(POWER_WORK)/grid/$(GRID_NAME)
GRID_SESSION = GRID_OUT=$(GRID_WORK) GRID_ODB=$(GRID_ODB) GRID_PDN=$(GRID_PDN) GRID_TOP_W=$(GRID_TOP_W) \
  GRID_TILE_W=$(GRID_TILE_W) GRID_TILE_LIBERTY=$(POWER_TILE_RESULTS)/dwe_tile_slow.lib \
  GRID_SDC=$(CURDIR)/constraints/dwe_top.sdc FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 1 -exit \
  $(CURDIR)/scripts/grid_compare.tcl

.PHONY: grid-compare
grid-compare:
	rm -rf $(GRID_WORK) && mkdir -p $(GRID_WORK)
	GRID_STEP=regrid $(GRID_SESSION) > $(GRID_WORK)/regrid.log 2>&1 || { tail -n 5 $(GRID_WORK)/regrid.log; exit 1; }
	BUMP_DATABASE=$(GRID_WORK)/grid.odb BUMP_OUTPUT=$(GRID_WORK)/power.toml \
	  openroad -no_init -no_splash -exit $(CURDIR)/scripts/bump_sources.tcl > $(GRID_WORK)/bumps.log 2>&1
	GRID_STEP=analyse $(GRID_SESSION) 2>&1 | tee $(GRID_WORK)/analyse.log | grep -E '^grid: |ERROR|Error'
	grep -q '^grid: VSS worst drop' $(GRID_WORK)/analyse.log
