# Procedures of the top's ECO, shared by its first pass (eco.tcl) and its slew passes on the routed result
# (eco_slew.tcl).

proc eco_report {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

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

# The largest slew of a pin or port at any corner (ps).
proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return 0
  }
  return [expr {max($rise, $fall)}]
}

# The pins that carry a slew limit: every pin of the kit's cells, whose Liberty sets 320 ps on each input pin
# and as its default, and every input pin of the tiles, whose view sets 320 ps less the slew that the tile's
# own wire adds (at least 300 ps, or the tile's views stage fails). The top's constraints set none on its
# ports.
proc limited_pins {} {
  set pins {}
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "CORE"} {
      lappend pins {*}[get_pins -of_objects $cell]
    } else {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $pins
}

# The pin with a slew limit that has the largest slew, as {name slew}.
proc worst_slew_pin {} {
  set worst [list "" 0]
  foreach pin [limited_pins] {
    set slew [pin_slew $pin]
    if {$slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
  }
  return $worst
}

# Every pin with a slew limit whose slew exceeds the bound (ps) at any corner, as {name slew driver} with the
# driving instance of its net, or "" where a port drives it; worst first.
proc slew_pins {bound} {
  set over {}
  foreach pin [limited_pins] {
    set slew [pin_slew $pin]
    if {$slew <= $bound} {
      continue
    }
    set driver ""
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_name [get_cells -of_objects $source]]
      }
    }
    lappend over [list [get_full_name $pin] $slew $driver]
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Hold repair in func and with test_mode high, as after the tree.
proc eco_repair_hold {} {
  set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
  unset_dont_use $hold_cell
  repair_timing -hold -hold_margin 2 -verbose
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -hold -hold_margin 2 -verbose
  set_case_analysis 0 [get_ports test_mode]
  set_dont_use $hold_cell
}

# The master of every instance, before the ECO changes any.
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization, routing, fill and supplies after the changes that the ECO made since the incremental global
# route started, given the masters from before them; the detailed router writes its violations to drc_report.
proc eco_reroute {masters_before drc_report} {
  set block [ord::get_db_block]

  # LEGALIZATION
  # Only cells that the ECO adds or resizes may move, so every other cell is locked around legalization.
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
  # The changed nets are every net on a new or resized cell. The incremental global route gives them guides,
  # and every other net keeps its own. Routing only the changed nets stopped with DRT-1231 on a pin without
  # access, so every signal wire is removed and the router routes the whole top again from the guides. The
  # clock nets keep their wires unless a pin on them changed: rerouted from their guides in r10, one leaf pin
  # went from under the clock slew limit to 61.7 ps at TT.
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
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
}
