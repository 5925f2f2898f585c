# Comparison of top grids, for choosing one: an estimate, not a check. Two steps, one OpenROAD session each.
#   GRID_STEP=regrid: the placed top (GRID_ODB) with its supply wires removed and the grid of GRID_PDN
#     built in their place, written to GRID_OUT/grid.odb.
#   GRID_STEP=analyse: the drop of each rail on GRID_OUT/grid.odb, fed at the bumps that
#     scripts/bump_sources.tcl found on that grid (GRID_OUT/power.toml).
# The top's cells draw GRID_TOP_W in proportion to their area, and each tile draws GRID_TILE_W in equal parts
# at the vias where the top's M7 lands on its M6, so that grids compare at one load. The figures are not the
# IR maps' (scripts/ir_maps.py), which take each cell's power from the peaks' activity.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(GRID_OUT)
set step $::env(GRID_STEP)

if {$step eq "regrid"} {
  read_db $::env(GRID_ODB)
  set block [ord::get_db_block]
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(GRID_PDN)
  pdngen
  write_db $out/grid.odb
  puts "grid: $::env(GRID_PDN) built on $::env(GRID_ODB)"
  exit
}
if {$step ne "analyse"} {
  error "unknown GRID_STEP $step"
}

read_db $out/grid.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*] {
      read_liberty $path
    }
  }
}
read_liberty $::env(GRID_TILE_LIBERTY)
# the layer values as the IR maps read them, after the constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(GRID_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# BUMPS
# the points of the source list, one a bump, as the IR maps write them
set handle [open $out/power.toml]
set rail ""
set points [dict create VDD {} VSS {}]
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> rail]} {
    continue
  }
  if {$rail ne "" && [regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
    dict lappend points $rail [list $x $y]
  } elseif {[string trim $line] eq "\]"} {
    set rail ""
  }
}
close $handle
foreach rail {VDD VSS} {
  if {[llength [dict get $points $rail]] == 0} {
    error "no $rail sources in $out/power.toml"
  }
  set handle [open $out/$rail.vsrc w]
  foreach point [dict get $points $rail] {
    lassign $point x y
    puts $handle [format "%.3f,%.3f,0.1,%s" $x $y [expr {$rail eq "VDD" ? $supply : 0}]]
  }
  close $handle
  puts "grid: $rail [llength [dict get $points $rail]] bumps"
}

# TOP CELLS
# every placed cell but taps, end caps, fill and the tiles
set cells {}
set area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [regexp {TAP|FILL|DECAP} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lappend cells [list [$instance getName] $cell_area]
  set area [expr {$area + $cell_area}]
}
if {$area <= 0} {
  error "no top cells in $out/grid.odb"
}
foreach cell $cells {
  lassign $cell name cell_area
  set_pdnsim_inst_power -inst $name -power [expr {$::env(GRID_TOP_W) * $cell_area / $area}]
}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock] && [regexp {TAP|FILL|DECAP} [[$instance getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$instance getName] -power 0
  }
}
puts "grid: [llength $cells] top cells, $area um2, $::env(GRID_TOP_W) W"

# TILES
# each tile off the supply nets, its current drawn by a small sink at each landing via
set handle [open $out/sinks.lef w]
puts $handle "VERSION 5.8 ;"
foreach rail {VDD VSS} {
  set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  puts $handle "MACRO GRID_SINK_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $handle "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;"
  puts $handle "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $rail\nEND GRID_SINK_$rail"
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $out/sinks.lef
set half [expr {round(0.05 * $dbu)}]
set tiles 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  incr tiles
  set box [$tile getBBox]
  foreach rail {VDD VSS} {
    [$tile findITerm $rail] disconnect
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
        if {[[$via getBottomLayer] getName] eq "M6" && $x > [$box xMin] && $x < [$box xMax]
            && $y > [$box yMin] && $y < [$box yMax]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] == 0} {
      error "no $rail via lands on [$tile getName]"
    }
    set master [[ord::get_db] findMaster GRID_SINK_$rail]
    set number 0
    foreach point $points {
      lassign $point x y
      set sink [odb::dbInst_create $block $master grid_sink_${rail}_${tiles}_[incr number]]
      $sink setOrigin [expr {$x - $half}] [expr {$y - $half}]
      $sink setPlacementStatus PLACED
      [$sink findITerm $rail] connect [$block findNet $rail]
      set_pdnsim_inst_power -inst [$sink getName] -power [expr {$::env(GRID_TILE_W) / double([llength $points])}]
    }
    puts "grid: tile $tiles draws its $rail current at [llength $points] vias"
  }
}
if {$tiles != 8} {
  error "$tiles tiles in $out/grid.odb"
}

foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.csv
  set worst 0.0
  set handle [open $out/$rail.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "[string trim $x] [string trim $y]"
    }
  }
  close $handle
  if {$worst <= 0} {
    error "no $rail drop in $out/$rail.csv"
  }
  puts [format "grid: %s worst drop %.2f mV (%.2f%% of %g V) at %s um" $rail [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply $place]
}
