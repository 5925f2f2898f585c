source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: name one corner, not $view_corner"
}
set views_dir $::env(TILE_VIEWS_DIR)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, which the top would count again, so the
# views are written from the final SDC without set_driving_cell.
set final_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $final_sdc] "\n"]
close $final_sdc
set view_sdc_file $views_dir/dwe_tile_views.sdc
set view_sdc [open $view_sdc_file w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc
read_sdc $view_sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model holds the tile's own latency, not a source latency from the SDC
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name dwe_tile_$view_corner $views_dir/dwe_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dwe_tile.lef
}
