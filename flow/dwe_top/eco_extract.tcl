# The extraction of the ECO's routed result, for the slew pass that follows, in a session of its own, since
# the extraction drops the router's patches from the database in memory. A pass after a clean verdict has
# nothing to read.
set status_file $::env(OBJECTS_DIR)/eco_slew_status
if {[file exists $status_file]} {
  set channel [open $status_file]
  set status [string trim [read $channel]]
  close $channel
  if {$status eq "clean"} {
    puts "ECO extraction: the slew check passed before this pass"
    exit
  }
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
