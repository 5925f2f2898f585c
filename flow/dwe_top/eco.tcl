source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/eco_lib.tcl

# The finish step copies the routed database unchanged into 6_1_fill.odb, so the ECO starts from the route
# stage's database and writes 6_1_fill.odb, which the finish report and the GDS steps then read again.
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
# the slew passes after this one start from no verdict
file delete $::env(OBJECTS_DIR)/eco_slew_status

# PARASITICS
# the extraction of the routed database, written by the session before, for both corners
set spef $::env(OBJECTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
eco_report before

# PLACEMENT STATE
set block [ord::get_db_block]
set masters_before [eco_masters]

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# SLEW
# Routing lengthened nets that design repair had left near the limit at global route: r09 routed with 19 pins
# over 0.32 ns at SS. Repair aims 20% under the limit, since the repaired nets are routed again.
repair_design -slew_margin 20 -verbose
set design_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    lappend design_buffers [$inst getName]
  }
}

# DRIVE STRENGTH
# Design repair left nets near the slew limit as they were (r12: it found 84 within 20% of the limit and
# repaired 52). The full reroute below then changes each long net's neighbours, and with them its coupling
# capacitance: in r16 a 230 um crossbar net from the middle of the west spine to tile 7 kept its resistance
# (2.93 kOhm) while its wire capacitance rose from 32.2 to 57.8 fF, so its INVx3 went from 181 ps before the
# reroute to 326 ps at sign-off (SS), over the kit's 320 ps output limit. The driver of each extracted signal
# net over 320 ps divided by that factor of 1.8, that is 176 ps, at either corner takes at least twice its drive
# strength. The buffers that design repair added here were sized without wire parasitics, and one of them
# reached 0.33 ns once routed (r12), so they take it too. The sizing comes ahead of timing repair, so that hold
# repair sees the faster drivers.
set upsized [upsize_drivers 176 $design_buffers]
puts "drivers upsized: [llength $upsized]"

# SETUP AND HOLD
# Routing took a crossbar register 9.4 ps past the setup limit at SS (r12), where repair at global route had
# left it near zero, so setup repair aims 10 ps beyond the limit. Hold repair then restores what the sizing
# took, in func and with test_mode high as after the tree, with the same delay cell and a small margin, since
# the constraints already hold 8 ps of hold uncertainty.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
eco_repair_hold
eco_report repaired

# LEGALIZATION, ROUTING, FILL AND SUPPLIES
# The slew passes (eco_slew.tcl) then check the routed result with its own extraction.
eco_reroute $masters_before $::env(REPORTS_DIR)/eco_route_drc.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
