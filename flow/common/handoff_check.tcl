set view $::env(CHECK_VIEW)
set label $::env(CHECK_LABEL)

proc verdict {passed line} {
  global label
  if {$passed} {
    puts "PASS  handoff $label: $line"
  } else {
    puts "FAIL  handoff $label: $line"
    exit 1
  }
}

# A command's messages, its error included, for the verdict.
proc quiet {body messages_name} {
  upvar 1 $messages_name messages
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    append messages "Error: $error\n"
  }
  return $failed
}

proc problems {messages} {
  set lines {}
  foreach line [split $messages "\n"] {
    if {[regexp {^(\[?WARNING|\[?ERROR|Warning|Error)} $line]} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

# LIBERTY MODEL
if {$view eq "liberty"} {
  set file $::env(CHECK_FILE)
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
  }
  set failed [quiet {read_liberty $file} messages]
  set found [problems $messages]
  if {$failed || [llength $found] > 0} {
    verdict 0 "[llength $found] errors or warnings reading [file tail $file]: [lindex $found 0]"
  }
  set cells [get_lib_cells -quiet */$::env(CHECK_CELL)]
  if {[llength $cells] != 1} {
    verdict 0 "[file tail $file] holds [llength $cells] cells named $::env(CHECK_CELL)"
  }
  verdict 1 "[file tail $file] read, cell [get_full_name $cells] with\
    [llength [get_lib_pins -of_objects $cells]] pins"
  exit 0
}

# CONSTRAINTS ON THE NETLIST
# The kit's messages on its own files are no concern of the constraints, so only read_sdc's count.
set sdc $::env(CHECK_SDC)
foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $sdc] {
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
  }
}
foreach library $::env(CHECK_LIBERTY) {
  if {[quiet {read_liberty $library} messages]} {
    verdict 0 "$library: [lindex [problems $messages] end]"
  }
}
if {[quiet {read_verilog $::env(CHECK_NETLIST)} messages] || [quiet {link_design $::env(CHECK_DESIGN)} messages]} {
  verdict 0 "$::env(CHECK_NETLIST): [lindex [problems $messages] end]"
}
set unlinked 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  verdict 0 "$unlinked instances of [file tail $::env(CHECK_NETLIST)] have no Liberty cell"
}

set failed [quiet {read_sdc $sdc} messages]
set found [problems $messages]
if {$failed || [llength $found] > 0} {
  foreach line [lrange $found 0 9] {
    puts "  $line"
  }
  verdict 0 "[llength $found] errors or warnings reading [file tail $sdc], first: [lindex $found 0]"
}
set commands 0
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^[a-z_]+ } $line]} {
    incr commands
  }
}
close $channel
verdict 1 "[file tail $sdc] read on [file tail $::env(CHECK_NETLIST)] ([llength [get_cells *]] instances),\
  $commands commands, no message"
