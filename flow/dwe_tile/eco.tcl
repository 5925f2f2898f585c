source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common checks.tcl]

# The finish step copies the routed database unchanged into 6_1_fill.odb, so the ECO starts from the route
# stage's database and writes 6_1_fill.odb, which the finish report and the GDS steps then read again.
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# the extraction that sign-off reads, written by the session before, for both corners
set spef $::env(OBJECTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets pick their reference register from the extracted clock tree, and the loads that the SDC
# sets are timed right only once the parasitics are read again.
set ::clock_tree_built 1
check_constraints_match $::env(TILE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

eco_report before

# PLACEMENT STATE
# Only cells that the ECO adds or resizes may move, so every other cell is locked around legalization.
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# LOCKUP LATCH CLOCKS
# The four scan-input latches hang on a leaf of the register tree, about 45 ps after the mean arrival at the
# port registers, which breaks the port skew limit. Each latch clock moves up the tree to the first net whose
# driver switches no later than that mean, so the latches arrive near the mean, and earlier for their
# scan-input hold.
set mean_arrival [mean_clock_arrival clk slow]
set moved_nets {}
foreach latch [get_cells -filter "ref_name =~ DLLx1*"] {
  set clock_pin [get_pins -of_objects $latch -filter "name == CLK"]
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  while {[llength $driver] == 1 && [get_property $driver arrival_max_rise] > $mean_arrival} {
    set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set net [get_nets -of_objects $buffer_input]
    set driver [get_pins -of_objects $net -filter "direction == output"]
  }
  set latch_clock [[sta::sta_to_db_inst $latch] findITerm CLK]
  lappend moved_nets [$latch_clock getNet]
  $latch_clock disconnect
  $latch_clock connect [sta::sta_to_db_net $net]
  lappend moved_nets [$latch_clock getNet]
  puts [format "latch clock: %s to %s, mean arrival %.1f" [get_full_name $latch] [get_full_name $net] $mean_arrival]
}

# SLEW
# a few percent under the limit, since the repaired nets are routed again
repair_design -slew_margin 5 -verbose

# HOLD
# Flat timing at the top reads hold inside the tile 4 to 6 ps worse than the tile alone, so the tile keeps
# 6.5 ps at the fast corner.
repair_timing -hold -hold_margin 6.5 -verbose

# LEGALIZATION
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}

# ROUTING
# The changed nets are every net on a new, resized or moved cell, and the latch clock nets. The incremental
# global route gives them guides, and every other net keeps its own. Routing only the changed nets stopped
# after 35 minutes with DRT-1231 on a net that the ECO did not touch, and the rerun left nets unrouted, so
# every signal wire is removed and the router routes the whole tile again from the guides.
set changed $moved_nets
set held_cells [dict create]
foreach {inst status} $held {
  dict set held_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $held_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend changed [$iterm getNet]
    }
  }
}
puts "changed nets: [llength [lsort -unique $changed]]"
global_route -end_incremental

foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# The database is written ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_after.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report after
