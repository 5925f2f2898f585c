set level $::env(IR_LEVEL)
set mode $::env(IR_MODE)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIBRARIES AT THE SLOW CORNER
# only the threshold flavours that the design places
source $platform/liberty_suppressions.tcl
set flavours {}
foreach instance [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$instance getMaster] getName] -> suffix]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
  }
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour [dict keys $flavours] {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*] {
      read_liberty $path
    }
  }
}
if {$level eq "top"} {
  read_liberty $::env(IR_TILE_LIBERTY)
}
read_spef $::env(IR_SPEF)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(IR_SDC)

# GRID RESISTANCE
# The platform's layer values, as the flow's own reports use them. It gives M8 and M9 none, which stops the
# analysis (PSM-0021), so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER OF ONE SCOPE
# Every pin takes its toggle rate and duty from the activity window, and the tool reports what it annotated.
proc annotate {scope} {
  read_saif -scope $scope $::env(IR_ACTIVITY)
  report_activity_annotation
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "ir: power %s internal %.6e switching %.6e leakage %.6e total %.6e" $scope $internal $switching \
    $leakage $total]
}

# TILES
# One analysis a tile, each with its own activity, fed at the tile's supply pins. The cell powers are kept
# with their places, so that the top can draw the tile's current where it is used.
if {$level eq "tile"} {
  set index 0
  foreach scope $::env(IR_SCOPES) {
    annotate $scope
    set handle [open $out/tile$index.cells w]
    foreach cell [sta::network_leaf_instances] {
      set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      puts $handle [format "%.3f %.3f %.6e" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $watts]
    }
    close $handle

    foreach rail {VDD VSS} {
      puts "ir: analysis tile $index $rail"
      analyze_power_grid -net $rail -voltage_file $out/tile$index.$rail.csv
    }
    incr index
  }
}

# TOP
# The tile's abstract ties all of its supply straps to one node, which would draw a whole tile's current
# through the middle of each strap. Each tile is therefore taken off the supply nets, and its power, from its
# own analysis, is drawn at the vias where the top's M7 straps land on its M6 straps, each via taking the
# cells nearest to it. The vias lie in rows and columns, so a cell's nearest via is in its nearest row and
# there in the nearest column. The bumps feed the M9 straps, one point a bump.
proc landings {block rail box} {
  set points {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {[[$via getBottomLayer] getName] eq "M6" && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin]
          && $y < [$box yMax]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc nearest {value candidates} {
  return [lindex [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs($candidate - $value)}] $candidate
  }]] 0 1]
}

if {$level eq "top"} {
  annotate $::env(IR_SCOPES)
  set handle [open $::env(IR_TILE_POWER)]
  set tile_power [read $handle]
  close $handle

  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
  }
  puts "ir: die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

  # one sink cell a rail, a small M6 pin inside the via's M6 enclosure
  set handle [open $out/sinks.lef w]
  puts $handle "VERSION 5.8 ;"
  foreach rail {VDD VSS} {
    set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    puts $handle "MACRO IR_SINK_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $handle "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;"
    puts $handle "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $rail\nEND IR_SINK_$rail"
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef -library $out/sinks.lef
  set half [expr {round(0.05 * $dbu)}]

  set tiles {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend tiles $instance
    }
  }
  foreach tile $tiles {
    set name [string map {\\ {}} [$tile getName]]
    if {![dict exists $tile_power $name] || ![regexp {\[(\d+)\]} $name -> index]} {
      error "no power for $name"
    }
    lassign [$tile getOrigin] origin_x origin_y
    puts "ir: origin $name [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]"

    foreach rail {VDD VSS} {
      [$tile findITerm $rail] disconnect
      set points [landings $block $rail [$tile getBBox]]
      if {[llength $points] == 0} {
        error "no $rail via lands on $name"
      }
      set rows {}
      foreach point $points {
        lassign $point x y
        dict lappend rows $y $x
      }

      # cell powers gathered at their nearest via
      array unset shares
      set sum 0.0
      set handle [open $::env(IR_TILE_CELLS)/tile$index.cells]
      while {[gets $handle line] >= 0} {
        lassign $line cell_x cell_y watts
        if {$watts <= 0} {
          continue
        }
        set row [nearest [expr {round($cell_y * $dbu) + $origin_y}] [dict keys $rows]]
        set column [nearest [expr {round($cell_x * $dbu) + $origin_x}] [dict get $rows $row]]
        if {![info exists shares($column,$row)]} {
          set shares($column,$row) 0.0
        }
        set shares($column,$row) [expr {$shares($column,$row) + $watts}]
        set sum [expr {$sum + $watts}]
      }
      close $handle
      if {$sum <= 0} {
        error "no cell power for $name"
      }

      set master [[ord::get_db] findMaster IR_SINK_$rail]
      set number 0
      foreach point $points {
        lassign $point x y
        set sink [odb::dbInst_create $block $master ir_sink_${rail}_${index}_[incr number]]
        $sink setOrigin [expr {$x - $half}] [expr {$y - $half}]
        $sink setPlacementStatus PLACED
        [$sink findITerm $rail] connect [$block findNet $rail]
        set share [expr {[info exists shares($x,$y)] ? $shares($x,$y) / $sum : 0.0}]
        set_pdnsim_inst_power -inst [$sink getName] -power [expr {[dict get $tile_power $name] * $share}]
      }
      puts "ir: $name draws its $rail current at [llength $points] vias"
    }
  }

  foreach rail {VDD VSS} {
    puts "ir: analysis top $rail"
    analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/top.$rail.csv
  }
}
