TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = dwe_tile
export PLATFORM = asap7

# SOURCES
# the package comes first, since every tile module imports it
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  dwe_pkg.sv \
  dwe_clock_gate.sv \
  dwe_clock_mux.sv \
  dwe_lockup.sv \
  dwe_sync.sv \
  dwe_table.sv \
  dwe_offsets.sv \
  dwe_candidates.sv \
  dwe_min_tree.sv \
  dwe_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dwe_tile.sdc

# the SDC file is unset in later stages, and the tree step sources it again under this name
export TILE_SDC = $(SDC_FILE)

# CORNERS
# synthesis maps at the slow corner, and repair works on both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# the first flavour gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1
export POST_SYNTH_TCL = $(TILE_FLOW)/synth_checks.tcl

# FLOORPLAN
# The core is sized from the synthesized cells, scan flops counted, in the floorplan hook. Taps, the clock
# tree and hold repair then add about 9 points: sized at 60%, the tile was 59.9% placed and 69.3% routed
# (r02, r08). Sized at 56%, it stays near 60% through placement and routing, and at about 52.4 um it is
# still short enough for the top's tile pitch of 60.48 um, so the top keeps its height.
export TILE_UTILIZATION = 0.56
export TILE_ASPECT = 2.0
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# pins follow the grid, so that scan pins on M6 can keep clear of its straps
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# a little above the utilization, so that the placer spreads the cells over the whole core
export PLACE_DENSITY = 0.61
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_checks.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(TILE_FLOW)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl

# flat timing at the top reads hold inside the tile some 5 ps worse than the tile alone
export HOLD_SLACK_MARGIN = 5
