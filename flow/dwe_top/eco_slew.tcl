# SLEW PASS ECO_SLEW_PASS OF ECO_SLEW_PASSES
# The ECO routes every signal net of the top again, and each long net then gets new neighbours, so its
# coupling capacitance, and with it its driver's slew, can change by a factor that no bound before the
# reroute covers: in r16 a crossbar net's wire capacitance rose 1.8 times at the same resistance, and in r17
# another's 2.0 times (17.3 to 34.4 fF at 2.87 to 2.89 kOhm), its INVx2 reaching 293.5 ps against the 320 ps
# limit. Each pass reads the routed result with its own extraction (eco_extract.tcl, the extraction rules of
# the flow's final parasitics) and accepts it when no pin that carries a slew limit, that is every pin of the
# kit's cells and every input pin of the tiles, is over 288 ps at either corner, 10% under the kit's limit and
# 5% under the tiles' (303 to 305 ps in r20). Otherwise every combinational driver of a
# net with such a pin over 256 ps, 20% under the limit as design repair aims, takes at least twice its drive;
# hold is repaired as in the first pass, and the top is routed again. The larger drivers speed their own nets,
# and their input pins load the stage before by little against the top's setup slack (+48.3 ps at SS in
# r17), so setup repair is left out: on a trial of this pass on the tile's routed database, repair_timing
# -setup stopped with signal 11 in its buffer removal. Sign-off times the result. The last pass only checks,
# and the stage fails when it finds a pin over 288 ps, so that no routed result over that bound leaves the
# ECO.
set accept 288
set repair 256
set pass $::env(ECO_SLEW_PASS)
set passes $::env(ECO_SLEW_PASSES)
set status_file $::env(OBJECTS_DIR)/eco_slew_status

proc write_status {file status} {
  set channel [open $file w]
  puts $channel $status
  close $channel
}

if {[file exists $status_file]} {
  set channel [open $status_file]
  set status [string trim [read $channel]]
  close $channel
  if {$status eq "clean"} {
    puts "ECO slew pass $pass of $passes: the check passed before this pass"
    exit
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/eco_lib.tcl
load_design 6_1_fill.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_after.spef
}
set_propagated_clock [all_clocks]
eco_report "slew pass $pass of $passes"

set over [slew_pins $accept]
set worst [lindex $over 0]
foreach entry [lrange $over 0 19] {
  lassign $entry name slew driver
  puts "over $accept ps: $name [format %.1f $slew] ps, driven by [expr {$driver eq {} ? {a port} : $driver}]"
}
if {[llength $over] == 0} {
  lassign [worst_slew_pin] name slew
  puts "ECO slew pass $pass of $passes: clean, worst pin $name [format %.1f $slew] ps, bound $accept ps"
  write_status $status_file clean
  exit
}
puts "ECO slew pass $pass of $passes: [llength $over] pins over $accept ps"
if {$pass >= $passes} {
  error "ECO: [llength $over] pins over $accept ps after the last slew pass, worst [lindex $worst 0] [format %.1f [lindex $worst 1]] ps"
}

# REPAIR
set block [ord::get_db_block]
set masters_before [eco_masters]
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set named {}
foreach entry [slew_pins $repair] {
  if {[lindex $entry 2] ne ""} {
    lappend named [lindex $entry 2]
  }
}
set upsized [upsize_drivers $repair [lsort -unique $named]]
puts "drivers upsized: [llength $upsized]"
if {[llength $upsized] == 0} {
  error "ECO: no driver of the pins over $accept ps can take a stronger cell"
}
eco_repair_hold
eco_report "slew pass $pass repaired"

eco_reroute $masters_before $::env(REPORTS_DIR)/eco_slew_route_drc_$pass.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_status $status_file repaired
