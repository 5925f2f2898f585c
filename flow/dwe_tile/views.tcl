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
set view_lib $views_dir/dwe_tile_$view_corner.lib
write_timing_model -library_name dwe_tile_$view_corner $view_lib

# INPUT SLEW LIMIT
# write_timing_model sets no slew limit on the tile's pins, so neither the top's design repair nor its
# sign-off would read the slew that the top's long wires bring to them. The kit limits every input pin of its
# cells to 320 ps, and the wire inside the tile from each input pin to its cells adds to the slew that arrives
# at the pin. The view therefore limits every input pin to 320 ps less the largest such increase, measured here
# with 320 ps at every input on the tile's own parasitics. The top's ECO reads the tile's pins against the
# same 288 ps as the kit's, which holds only for a limit of at least 300 ps.
set kit_limit 320
set least_limit 300
set power_pins {VDD VSS}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $power_pins} {
    lappend inputs $port
  }
}
set_input_transition $kit_limit $inputs
set increase 0
set increase_at ""
set unloaded 0
foreach port $inputs {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "views: no net of input $name"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$loads eq ""} {
    incr unloaded
    continue
  }
  foreach load $loads {
    set rise [get_property $load slew_max_rise]
    set fall [get_property $load slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      error "views: no slew at [get_full_name $load]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew - $kit_limit > $increase} {
      set increase [expr {$slew - $kit_limit}]
      set increase_at "$name to [get_full_name $load]"
    }
  }
}
set input_limit [expr {int(floor($kit_limit - $increase))}]
puts "views: inputs [llength $inputs], without loads $unloaded, largest increase inside the tile\
  [format %.1f $increase] ps ($increase_at), input slew limit $input_limit ps at $view_corner"
if {$input_limit < $least_limit} {
  error "views: input slew limit $input_limit ps is under $least_limit ps"
}

# The limit goes into every input pin group of the view, after its direction.
set view [open $view_lib]
set lines [split [read $view] "\n"]
close $view
set input_names {}
foreach port $inputs {
  lappend input_names [get_full_name $port]
}
set out {}
set pin_name ""
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line match name]} {
    set pin_name $name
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
  error "views: slew limit set on $limited pins of [llength $input_names] inputs in $view_lib"
}
set view [open $view_lib w]
puts -nonewline $view [join $out "\n"]
close $view
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dwe_tile.lef
}

# CLOCK LATENCY BY PIN TRANSITION
# The view's min_clock_tree_path and max_clock_tree_path are single values, taken with no transition at the
# clock pin, since the views' SDC has no driving cell. The top's muxes drive that pin with about 90 ps at SS,
# and with it the tile's registers are clocked 14 to 16 ps later than with none (r22's tile). The top's tree
# stage therefore reads the tile's latency at the transition that it gives each tile's pin from this table:
# for each transition at the clock pin, the earliest and the latest early and late arrival over the tile's
# register clock pins, and the same for the arrival midway between early and late, which is how the tree
# stage counts the top's own registers. The file is a build product of this script.
set clock_port [get_ports clk]
if {[llength $clock_port] != 1} {
  error "views: no clock port clk"
}
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
  error "views: no register clock pins"
}
set table_file $views_dir/dwe_tile_clock_$view_corner.txt
set table [open $table_file w]
puts $table "# dwe_tile clock latency at the $view_corner corner, from the clock pin to the register clock pins, in ps"
puts $table "# written by flow/dwe_tile/views.tcl from the tile's final database and parasitics"
puts $table "# pin_transition registers early_min early_max late_min late_max middle_min middle_max"
foreach transition {0 25 50 75 100 125 150 200 250 300} {
  set_input_transition $transition $clock_port
  sta::worst_slack_cmd max
  set early {}
  set late {}
  set middle {}
  foreach pin $register_pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($low) > 1e6 || abs($high) > 1e6} {
      error "views: no clock arrival at [get_full_name $pin] with $transition ps at the clock pin"
    }
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2.0}]
  }
  set row [list $transition [llength $register_pins]]
  foreach values [list $early $late $middle] {
    lappend row [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
  }
  puts $table [join $row " "]
}
close $table
puts "views: clock latency table $table_file"
