# SCAN SHIFT AND CAPTURE SIMULATION
SHIFT_WORK ?= $(CURDIR)/build/shift
SHIFT_THREADS ?= 3
SHIFT_SEED ?= 1
SHIFT_TILE_RESULTS ?= $(CURDIR)/build/dwe_tile/results/asap7/dwe_tile/base
SHIFT_TILE_NETLIST ?= $(SHIFT_TILE_RESULTS)/6_final.v
SHIFT_TILE_ODB ?= $(SHIFT_TILE_RESULTS)/6_final.odb
SHIFT_TILE_CHAINS ?= $(SHIFT_TILE_RESULTS)/scan_chains.txt
SHIFT_TOP_RESULTS ?= $(CURDIR)/build/dwe_top/results/asap7/dwe_top/base
SHIFT_TOP_NETLIST ?= $(SHIFT_TOP_RESULTS)/6_final.v
SHIFT_TOP_ODB ?= $(SHIFT_TOP_RESULTS)/6_final.odb
SHIFT_TOP_CHAINS ?= $(SHIFT_TOP_RESULTS)/scan_chains.txt
SHIFT_TOP_INPUTS = --netlist $(SHIFT_TOP_NETLIST) --chains $(SHIFT_TOP_CHAINS) \
  --tile-netlist $(SHIFT_TILE_NETLIST) --tile-chains $(SHIFT_TILE_CHAINS)

.PHONY: scan-sim shift-sim-tile shift-sim-tile-damaged shift-sim-top
.PHONY: capture-sim-tile capture-sim-tile-damaged capture-sim-top capture-sim-top-damaged

scan-sim: shift-sim-tile shift-sim-top capture-sim-tile capture-sim-top

shift-sim-tile:
	python3 scripts/shift_sim.py --level tile --netlist $(SHIFT_TILE_NETLIST) --chains $(SHIFT_TILE_CHAINS) \
	  --out $(SHIFT_WORK)/tile --seed $(SHIFT_SEED) --threads $(SHIFT_THREADS)

# The damaged netlist must fail on chain 2 alone, so a crash or a missing file does not count as the expected
# failure.
shift-sim-tile-damaged:
	mkdir -p $(SHIFT_WORK)
	ODB=$(SHIFT_TILE_ODB) CHAINS=$(SHIFT_TILE_CHAINS) NETLIST=$(SHIFT_WORK)/dwe_tile_damaged.v \
	  openroad -no_splash -threads $(SHIFT_THREADS) -exit tests/cases/break_scan_chain.tcl
	if python3 scripts/shift_sim.py --level tile --netlist $(SHIFT_WORK)/dwe_tile_damaged.v \
	  --chains $(SHIFT_TILE_CHAINS) --out $(SHIFT_WORK)/tile_damaged --seed $(SHIFT_SEED) \
	  --threads $(SHIFT_THREADS) > $(SHIFT_WORK)/tile_damaged.txt; then \
	  echo "shift: the damaged tile passed"; \
	  exit 1; \
	fi
	cat $(SHIFT_WORK)/tile_damaged.txt
	grep -q '^shift: chain 2 FAIL' $(SHIFT_WORK)/tile_damaged.txt
	test $$(grep -c '^shift: chain [013] PASS' $(SHIFT_WORK)/tile_damaged.txt) -eq 3

shift-sim-top:
	python3 scripts/shift_sim.py --level top $(SHIFT_TOP_INPUTS) \
	  --out $(SHIFT_WORK)/top --seed $(SHIFT_SEED) --threads $(SHIFT_THREADS)

capture-sim-tile:
	python3 scripts/shift_sim.py --mode capture --level tile --netlist $(SHIFT_TILE_NETLIST) \
	  --chains $(SHIFT_TILE_CHAINS) --out $(SHIFT_WORK)/tile_capture --seed $(SHIFT_SEED) --threads $(SHIFT_THREADS)

# A tile flop whose scan enable is tied high still shifts, so the capture simulation must fail on its chain
# alone, for a flop that took its scan input instead of its D. Chains are stitched by location, so the chain
# that holds t1_valid is read from the chain order file.
capture-sim-tile-damaged:
	mkdir -p $(SHIFT_WORK)
	chain=$$(awk 'NR > 1 && $$3 ~ /^t1_valid[$$]/ {print $$1}' $(SHIFT_TILE_CHAINS)); \
	  case "$$chain" in [0-3]) ;; *) echo "capture: no single chain of t1_valid in $(SHIFT_TILE_CHAINS)"; exit 1 ;; esac; \
	  echo "$$chain" > $(SHIFT_WORK)/tile_capture_damaged_chain.txt
	ODB=$(SHIFT_TILE_ODB) NETLIST=$(SHIFT_WORK)/dwe_tile_tied.v \
	  openroad -no_splash -threads $(SHIFT_THREADS) -exit tests/cases/tie_scan_enable.tcl
	if python3 scripts/shift_sim.py --mode capture --level tile --netlist $(SHIFT_WORK)/dwe_tile_tied.v \
	  --chains $(SHIFT_TILE_CHAINS) --out $(SHIFT_WORK)/tile_capture_damaged --seed $(SHIFT_SEED) \
	  --threads $(SHIFT_THREADS) > $(SHIFT_WORK)/tile_capture_damaged.txt; then \
	  echo "capture: the damaged tile passed"; \
	  exit 1; \
	fi
	cat $(SHIFT_WORK)/tile_capture_damaged.txt
	chain=$$(cat $(SHIFT_WORK)/tile_capture_damaged_chain.txt); \
	  grep -q "^capture: chain $$chain FAIL" $(SHIFT_WORK)/tile_capture_damaged.txt && \
	  grep -q "^capture: chain $$chain position .* captured .* its D was" $(SHIFT_WORK)/tile_capture_damaged.txt && \
	  test $$(grep -c '^capture: chain [0-3] PASS' $(SHIFT_WORK)/tile_capture_damaged.txt) -eq 3 && \
	  ! grep -q "^capture: chain $$chain PASS" $(SHIFT_WORK)/tile_capture_damaged.txt

capture-sim-top:
	python3 scripts/shift_sim.py --mode capture --level top $(SHIFT_TOP_INPUTS) \
	  --out $(SHIFT_WORK)/top_capture --seed $(SHIFT_SEED) --threads $(SHIFT_THREADS)

# The top without the scan-only flops of chains 5, 10 and 15 still shifts, but must fail capture on those three
# chains alone, each for a captured bit that never reaches scan_out.
capture-sim-top-damaged:
	mkdir -p $(SHIFT_WORK)
	ODB=$(SHIFT_TOP_ODB) CHAINS=$(SHIFT_TOP_CHAINS) NETLIST=$(SHIFT_WORK)/dwe_top_damaged.v \
	  DAMAGED_CHAINS=$(SHIFT_WORK)/dwe_top_damaged_chains.txt \
	  openroad -no_splash -threads $(SHIFT_THREADS) -exit tests/cases/remove_scan_entry.tcl
	if python3 scripts/shift_sim.py --mode capture --level top --netlist $(SHIFT_WORK)/dwe_top_damaged.v \
	  --chains $(SHIFT_WORK)/dwe_top_damaged_chains.txt --tile-netlist $(SHIFT_TILE_NETLIST) \
	  --tile-chains $(SHIFT_TILE_CHAINS) --out $(SHIFT_WORK)/top_capture_damaged --seed $(SHIFT_SEED) \
	  --threads $(SHIFT_THREADS) > $(SHIFT_WORK)/top_capture_damaged.txt; then \
	  echo "capture: the damaged top passed"; \
	  exit 1; \
	fi
	cat $(SHIFT_WORK)/top_capture_damaged.txt
	test $$(grep -c '^capture: chain [0-9]* PASS' $(SHIFT_WORK)/top_capture_damaged.txt) -eq 29
	for chain in 5 10 15; do \
	  grep -q "^capture: chain $$chain FAIL" $(SHIFT_WORK)/top_capture_damaged.txt || exit 1; \
	  grep -q "^capture: chain $$chain position .* never reaches scan_out" $(SHIFT_WORK)/top_capture_damaged.txt \
	    || exit 1; \
	done
