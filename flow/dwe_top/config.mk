TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = dwe_top
export DESIGN_NICKNAME = dwe_top
# The tile is read from its Liberty view alone: with its RTL beside the view, read_slang hands the black box
# the tile's own generate names as parameters, and the hierarchy check fails.
TILE_ONLY_RTL = dwe_tile dwe_table dwe_offsets dwe_candidates dwe_min_tree
export VERILOG_FILES = $(filter-out $(TILE_ONLY_RTL:%=$(PROJECT_DIR)/rtl/%.sv),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dwe_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/dwe_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# TILE VIEWS
# the tile flow's products unless make is given others
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TILE_GDS),,dwe_tile)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)
export ASAP7_USE_VT = RVT LVT

# SYNTHESIS
# The platform's adder map turns counters into ripple chains of half adders that ABC cannot restructure: the
# 16-bit commit counter missed the core clock by 150 ps at placement with it.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
# The canonical RTLIL that the synthesis stamp hashes keeps no source paths, as the tile's does: with them, the
# RTLIL named each source by its path from the work folder, and a checkout at another path rebuilt the top
# from its synthesis although no input had changed.
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
export TILE_CHANNEL = 4.05
export WEST_SPINE = 25.0
export EAST_SPINE = 15.0
export DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/tile_cells.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl
export PLACE_DENSITY = 0.55

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_DELAY_CELL = BUFx4f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
# The constraints already hold 8 ps of hold uncertainty, and each hold buffer adds about 30 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# Repair aims under the slew limit, since routing lengthens the repaired nets: r07 routed with 41 pins over
# 0.32 ns at SS after repair to the limit itself.
export SLEW_MARGIN = 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
export SKIP_REPORT_METRICS = 1
