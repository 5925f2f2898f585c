source $::env(SCRIPTS_DIR)/load.tcl

# The finish step copies the routed database unchanged into 6_1_fill.odb, so the ECO starts from the route
# stage's database and writes 6_1_fill.odb, which the finish report and the GDS steps then read again.
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# the extraction of the routed database, written by the session before, for both corners
set spef $::env(OBJECTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_report before

# The next drive strength of a cell's family that is at least twice its own, or else its strongest.
proc stronger_cell {name} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $name match base size vt]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells "${base}x*_ASAP7_75t_$vt"] {
    set candidate [get_name $lib_cell]
    if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_${vt}\$" $candidate match candidate_size]} {
      continue
    }
    if {$candidate_size <= $size} {
      continue
    }
    set enough [expr {$candidate_size >= 2 * $size}]
    set best_enough [expr {$best_size >= 2 * $size}]
    if {$best eq "" || ($enough && (!$best_enough || $candidate_size < $best_size)) || (!$enough && !$best_enough && $candidate_size > $best_size)} {
      set best $candidate
      set best_size $candidate_size
    }
  }
  return $best
}

# Every combinational driver of a signal net whose slew exceeds the bound (ps), and every named cell, takes a
# stronger cell.
proc upsize_drivers {bound names} {
  set named [dict create]
  foreach name $names {
    dict set named $name 1
  }
  set upsized {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DLL|DHL|TIE)} [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $bound && ![dict exists $named [$inst getName]]} {
        continue
      }
      set stronger [stronger_cell [$master getName]]
      if {$stronger eq ""} {
        continue
      }
      puts "upsize [$inst getName] [$master getName] to $stronger, slew [format %.1f $slew] ps"
      replace_cell $cell $stronger
      lappend upsized [$inst getName]
    }
  }
  return [lsort -unique $upsized]
}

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
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cell
repair_timing -hold -hold_margin 2 -verbose
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 2 -verbose
set_case_analysis 0 [get_ports test_mode]
set_dont_use $hold_cell
eco_report repaired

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
# The changed nets are every net on a new or resized cell. The incremental global route gives them guides, and
# every other net keeps its own. Routing only the changed nets stopped with DRT-1231 on a pin without access, so
# every signal wire is removed and the router routes the whole top again from the guides. The clock nets keep
# their wires unless a pin on them changed: rerouted from their guides in r10, one leaf pin went from under the
# clock slew limit to 61.7 ps at TT.
set held_cells [dict create]
foreach {inst status} $held {
  dict set held_cells [$inst getName] 1
}
set changed {}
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

set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}

foreach net [$block getNets] {
  set wire [$net getWire]
  set rerouted [expr {[$net getSigType] eq "SIGNAL" || [dict exists $changed_names [$net getName]]}]
  if {[$net getSigType] ni {POWER GROUND} && $rerouted && $wire ne "NULL"} {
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
write_db $::env(RESULTS_DIR)/6_1_fill.odb
