# Holds a placed or routed database and the flow's settings to the floorplan and scan targets.
# Run as: LEVEL=dwe_tile ODB=... CONFIG=flow/dwe_tile/config.mk openroad -no_splash -exit scripts/check_targets.tcl
# DAMAGE names an optional script that spoils the loaded design first, to see the check fail.

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0
set checked 0

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc judge {ok what} {
  incr ::checked
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc config_value {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "setting $name not found in $::env(CONFIG)"
  }
  return $value
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# the driver of a net, an instance pin or a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# OUTLINE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "die %.2f x %.2f um" $die_width $die_height]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# LAYERS
set max_layer [config_value MAX_ROUTING_LAYER]
set planned_layer [expr {$level eq "dwe_tile" ? "M6" : "M7"}]
judge [expr {$max_layer eq $planned_layer}] "the flow routes signals up to $planned_layer ($max_layer)"
set limit_level [[$tech findLayer $max_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # the wire's points, each on the layer that the decoder stands on
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $points && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
      incr high
    }
  }
}
judge [expr {$high == 0}] "no signal wire above $max_layer ($high shapes)"

# PIN SIDES
# every signal pin lies on the edge of its direction, and its layer is one the plan allows
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set misplaced {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set want [expr {[$bterm getIoType] eq "OUTPUT" ? "east" : "west"}]
  if {$level eq "dwe_top" && [regexp {^(reg_ack|reg_rdata|pair_ready|scan_clk)} $name]} {
    set want west
  }
  if {[pin_side $bterm] ne $want} {
    lappend misplaced "$name ([pin_side $bterm], wants $want)"
  }
  if {$level eq "dwe_tile" && [pin_layer $bterm] ni {M4 M6}} {
    lappend wrong_layer "$name ([pin_layer $bterm])"
  }
}
judge [expr {[llength $unplaced] == 0}] "every signal pin is placed ([llength $unplaced] unplaced)"
judge [expr {[llength $misplaced] == 0}] "inputs on the west edge, outputs on the east edge ([lrange $misplaced 0 4])"
if {$level eq "dwe_tile"} {
  judge [expr {[llength $wrong_layer] == 0}] "tile pins on M4 or M6 ([lrange $wrong_layer 0 4])"
}

# the clock pin sits near the middle of the west edge
set clock_pin [$block findBTerm clk]
set clock_y [um [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]]
set middle [expr {[um [$die yMin]] + $die_height / 2}]
judge [expr {abs($clock_y - $middle) <= 0.1 * $die_height}] [format "clk within 10%% of the west edge's middle (%.1f um off)" [expr {abs($clock_y - $middle)}]]

# SUPPLY PINS
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$level eq "dwe_tile"} {
  judge [expr {$supply_layers eq "M6"}] "tile supply pins on its M6 straps ($supply_layers)"
}

# LEVEL OUTLINE AND STACK
if {$level eq "dwe_tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {abs($die_width / $die_height - 2.0) <= 0.05}] [format "tile outline 2:1, long side east-west (%.3f)" [expr {$die_width / $die_height}]]
  judge [expr {$utilization >= 55.0 && $utilization <= 68.0}] [format "tile utilization near 60%% (%.1f%%, placed cells over the core)" $utilization]
  judge [expr {[llength $macros] == 0}] "no macro in the tile"
} else {
  set tiles [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq "dwe_tile" ? $inst : [continue]}}]]
  judge [expr {[llength $tiles] == 8}] "eight tiles ([llength $tiles])"
  set rows {}
  foreach inst $tiles {
    lappend rows [list [$inst getName] [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
  }
  set rows [lsort -real -decreasing -index 5 $rows]
  set orientations [lsort -unique [lmap row $rows {lindex $row 1}]]
  judge [expr {$orientations eq "R0"}] "every tile in R0 ($orientations)"
  set names [lmap row $rows {lindex $row 0}]
  set order [lmap name $names {regexp -inline {\d+} $name}]
  judge [expr {$order eq [lsort -integer $order]}] "tiles 0 to 7 from north to south ($order)"
  set columns [lsort -unique [lmap row $rows {format %.3f [lindex $row 2]}]]
  judge [expr {[llength $columns] == 1}] "tiles in one column (west edges at $columns)"
  set widest 0.0
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set gap [expr {[lindex $rows [expr {$index - 1}] 4] - [lindex $rows $index 5]}]
    set widest [expr {max($widest, $gap)}]
  }
  judge [expr {$widest <= 12.0}] [format "channels between tiles at most 12 um (widest %.2f um)" $widest]
  set west_spine [expr {[lindex $rows 0 2] - [um [$die xMin]]}]
  set east_spine [expr {[um [$die xMax]] - [lindex $rows 0 3]}]
  judge [expr {$west_spine >= 15.0}] [format "west spine at least 15 um (%.2f um)" $west_spine]
  judge [expr {$east_spine >= 15.0}] [format "east spine at least 15 um (%.2f um)" $east_spine]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts [format "top utilization outside the tiles %.1f%%" $utilization]
}

# SCAN CHAINS
# each chain is traced back from its scan_out port through scan flops, buffers, lockup latches and, at the
# top, through the tile, whose chain length comes from the tile's chain order file
set tile_chains {}
if {$level eq "dwe_top"} {
  set file [open $::env(TILE_CHAINS)]
  gets $file
  while {[gets $file line] >= 0} {
    dict incr tile_chains [lindex $line 0]
  }
  close $file
}

set lengths {}
set broken {}
set chains [expr {$level eq "dwe_tile" ? 4 : 32}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set steps 0
  set end ""
  while {$end eq "" && [incr steps] < 5000} {
    if {$net eq "NULL"} {
      set end "unconnected scan input"
      break
    }
    lassign [driver_of $net] kind term
    if {$kind eq "port"} {
      set end [$term getName]
      break
    }
    if {$kind eq "none"} {
      set end "undriven [$net getName]"
      break
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
      incr flops
      set net [input_net $inst SI]
    } elseif {[string match DLL* $master_name]} {
      incr latches
      set net [input_net $inst D]
      if {$level eq "dwe_tile"} {
        set end lockup
      }
    } elseif {[$master isBlock]} {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> tile_chain
      incr flops [dict get $tile_chains $tile_chain]
      incr latches
      set net [input_net $inst "scan_in\[$tile_chain\]"]
    } elseif {[is_buffer $master]} {
      set net [input_net $inst A]
    } else {
      set end "stopped at $master_name"
    }
  }
  lappend lengths $flops
  set want [expr {$level eq "dwe_tile" ? "lockup" : "scan_in\[$chain\]"}]
  if {$end ne $want} {
    lappend broken "$chain ($end)"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths: $lengths"
judge [expr {[llength $broken] == 0}] "$chains chains from scan_in to scan_out ([lrange $broken 0 4])"
judge [expr {$longest <= 1700}] "every chain at most 1,700 flops (longest $longest)"
judge [expr {$longest - $shortest <= 0.02 * $longest + 2}] "chains balanced within 2% (from $shortest to $longest)"

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {$level eq "dwe_tile"} {
  judge [expr {$scan_flops == [tcl::mathop::+ {*}$lengths]}] "every tile flop is on a chain ($scan_flops scan flops, [tcl::mathop::+ {*}$lengths] on chains)"
  judge [expr {[llength $plain_flops] == 0}] "no flop without scan in the tile ([lrange $plain_flops 0 4])"
} else {
  puts "flops off the chains: [llength $plain_flops] ([lrange $plain_flops 0 7])"
}

puts "$checked checks, $failures failed"
if {$failures} {
  exit 1
}
