source $::env(SCRIPTS_DIR)/load.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK_DIR)

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# MODE CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, as in sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set written $work/${level}_${mode}_written.sdc
write_sdc -no_timestamp $written

# LIBRARY NAMES
# write_sdc names every library cell by the library of each loaded corner (the kit's SS and FF files and the
# tile's views), which a session with other libraries does not find. Each is named by its cell alone, and the
# copies that differ only in the library are written once.
set library_map {}
foreach library [get_libs *] {
  lappend library_map "[get_name $library]/" "*/"
}
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set neutral {}
set seen {}
set renamed 0
foreach line $lines {
  set mapped [string map $library_map $line]
  if {$mapped ne $line} {
    incr renamed
    if {[dict exists $seen $mapped]} {
      continue
    }
    dict set seen $mapped 1
  }
  lappend neutral $mapped
}
set handoff_sdc $::env(HANDOFF_OUT)/${level}_${mode}.sdc
set channel [open $handoff_sdc w]
puts -nonewline $channel [join $neutral "\n"]
close $channel

# CONSTRAINTS OF THE TIMING MODELS
# write_timing_model counts an input's driving cell into every arc, which the next level would count again.
set channel [open $work/${level}_${mode}_views.sdc w]
set dropped 0
foreach line $neutral {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel

set references [llength [regexp -all -inline -- {-reference_pin} [join $neutral "\n"]]]
puts "handoff: $level $mode constraints $handoff_sdc, [llength $neutral] lines, $references delays with a\
  reference pin, $renamed lines with library names made neutral, $dropped driving cell lines left out of the models'\
  constraints"
