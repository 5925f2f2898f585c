# Bad input for the tree stage's check of the core clock mux's output (flow/dwe_top/clock_checks.tcl): the
# top's placed database, written before the tree stage puts its buffer at the mux's output, so that the mux
# still drives the clock net of the top's core registers. The check must stop with FLW-852.
foreach name {GUARD_ODB CLOCK_CHECKS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "core mux guard: no file in $name"
  }
}
read_db $::env(GUARD_ODB)
set mux [[ord::get_db_block] findInst test_clocks.core_mux.select_gate]
if {$mux eq "NULL"} {
  error "core mux guard: no core mux in $::env(GUARD_ODB)"
}
source $::env(CLOCK_CHECKS)
check_core_mux_output $mux
puts "core mux guard: the check passed"
