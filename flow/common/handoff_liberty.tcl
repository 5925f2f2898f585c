source $::env(SCRIPTS_DIR)/load.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set view_corner $::env(CORNERS)

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
if {[llength $view_corner] != 1} {
  error "handoff: name one corner, not $view_corner"
}

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# the mode's hand-off constraints without set_driving_cell, and no source latency in the model
read_sdc $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which leaves every gated register
# unclocked in shift. The scan flops' SE pins, and the tiles' scan_en pins at the top, take the 1 in place of
# the port, so that the gates pass the clock and the chains' paths stay the ones that shift selects.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  set tile_cells [get_cells -quiet -filter "ref_name == dwe_tile" *]
  if {[llength $tile_cells] > 0} {
    set scan_pins [concat $scan_pins [get_pins -of_objects $tile_cells -filter "lib_pin_name == scan_en"]]
  }
  set_case_analysis 1 $scan_pins
}

# A clock defined on an output port (scan_clk) becomes an arc from that port to itself in the model, which
# OpenSTA skips with a warning (STA-1212) when it reads the model. It clocks no register of the block, so it is
# left out.
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set outputs {}
  foreach source $sources {
    lappend outputs {*}[get_ports -quiet [get_full_name $source] -filter "direction == output"]
  }
  if {[llength $outputs] > 0 && [llength $outputs] == [llength $sources]} {
    puts "handoff: clock [get_name $clock] on output [get_full_name $outputs] left out of the model"
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    } else {
      delete_clock $clock
    }
  }
}

# MODEL
set name ${level}_${mode}_${view_corner}
set view_lib $::env(HANDOFF_WORK_DIR)/$name.lib
write_timing_model -library_name $name $view_lib

# A clock that is defined on a pin inside the block reaches the model through none of its ports, and
# write_timing_model then leaves out every check and clock-to-output arc of its registers without a message.
set channel [open $view_lib]
set text [read $channel]
close $channel
set arcs [dict create setup 0 hold 0 edge 0 combinational 0]
foreach {match type} [regexp -all -inline {timing_type : "?([a-z_]+)"?;} $text] {
  switch -glob $type {
    setup_* {dict incr arcs setup}
    hold_* {dict incr arcs hold}
    rising_edge - falling_edge {dict incr arcs edge}
    combinational* {dict incr arcs combinational}
  }
}
set inside {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] eq ""} {
      lappend inside "[get_name $clock] on [get_full_name $source]"
    }
  }
}
puts "handoff: $name arcs: [dict get $arcs setup] setup, [dict get $arcs hold] hold,\
  [dict get $arcs edge] clock-to-output, [dict get $arcs combinational] combinational"
if {[dict get $arcs setup] == 0 || [dict get $arcs hold] == 0 || [dict get $arcs edge] == 0} {
  error "handoff: $name has no setup, hold or clock-to-output arc; clocks defined inside the block:\
    [expr {[llength $inside] ? [join $inside {, }] : {none}}]"
}

# INPUT SLEW LIMIT
# The tile's models limit every input pin to the figure that the flow's view of the same corner carries, from
# the same database and parasitics (flow/dwe_tile/views.tcl).
if {$level eq "dwe_tile"} {
  set channel [open $::env(HANDOFF_FLOW_LIB)]
  set limits [lsort -unique [regexp -all -inline {max_transition : [0-9.]+;} [read $channel]]]
  close $channel
  if {[llength $limits] != 1} {
    error "handoff: $::env(HANDOFF_FLOW_LIB) carries [llength $limits] input slew limits, not one"
  }
  regexp {[0-9.]+} [lindex $limits 0] input_limit

  set power_pins {VDD VSS}
  set input_names {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $power_pins} {
      lappend input_names [get_full_name $port]
    }
  }
  set out {}
  set pin_name ""
  set limited 0
  foreach line [split $text "\n"] {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line match pin]} {
      set pin_name $pin
    } elseif {$pin_name ne "" && [regexp {^(\s*)direction : input;} $line match indent]} {
      if {$pin_name in $input_names} {
        lappend out "${indent}max_transition : $input_limit;"
        incr limited
      }
      set pin_name ""
    } elseif {![regexp {^\s*$} $line]} {
      set pin_name ""
    }
  }
  if {$limited != [llength $input_names]} {
    error "handoff: slew limit set on $limited pins of [llength $input_names] inputs in $view_lib"
  }
  set channel [open $view_lib w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "handoff: $name input slew limit $input_limit ps on $limited pins"
}

# A model moves into the hand-off folder only when it is complete.
file rename -force $view_lib $::env(HANDOFF_OUT)/$name.lib
puts "handoff: $name model $::env(HANDOFF_OUT)/$name.lib"
