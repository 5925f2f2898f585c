set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TILES
set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwe_tile"} {
    regexp {tile_slot\\?\[(\d+)\\?\]} [$inst getName] match index
    lappend tile_insts [list $index $inst]
  }
}
set tile_insts [lmap entry [lsort -integer -index 0 $tile_insts] {lindex $entry 1}]
set tile_box [[lindex $tile_insts 0] getBBox]
set stack_middle_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]

# TILE CHAIN LENGTHS
# Counted from the tile's chain list (one line a flop, chain number first) when the tile flow has written
# one, else taken as equal, since the tile's four chains are balanced among themselves.
set tile_length [dict create 0 0 1 0 2 0 3 0]
if {[info exists ::env(TILE_SCAN_CHAINS)] && [file exists $::env(TILE_SCAN_CHAINS)]} {
  set handle [open $::env(TILE_SCAN_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\d+)\s+\d+\s} $line match chain]} {
      dict incr tile_length $chain
    }
  }
  close $handle
}
utl::info FLW 832 "tile chain lengths [dict values $tile_length]"

# TOP SCAN FLOPS BY SPINE
# Flops west of the stack's middle form west segments, the rest east segments.
set west_flops {}
set east_flops {}
set scan_enable NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_enable [[$inst findITerm SE] getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $stack_middle_x} {
    lappend west_flops [list $inst $x $y]
  } else {
    lappend east_flops [list $inst $x $y]
  }
}
set chain_count [expr {4 * [llength $tile_insts]}]

# SEGMENT SIZES
# East flops are shared out evenly, north to south. West segments then take what each chain needs to reach
# the common length, so that the 32 totals differ by at most one flop.
set east_count [llength $east_flops]
set west_count [llength $west_flops]
set tile_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr tile_total [dict get $tile_length [expr {$chain % 4}]]
}
set total [expr {$west_count + $east_count + $chain_count + $tile_total}]
set east_size {}
set west_size {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend east_size [expr {$east_count / $chain_count + ($chain < $east_count % $chain_count)}]
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set west [expr {$length - 1 - [dict get $tile_length [expr {$chain % 4}]] - [lindex $east_size end]}]
  lappend west_size [expr {max($west, 0)}]
}
set surplus [expr {$west_count - [tcl::mathop::+ {*}$west_size]}]
for {set chain 0} {$surplus != 0} {set chain [expr {($chain + 1) % $chain_count}]} {
  set step [expr {$surplus > 0 ? 1 : -1}]
  if {[lindex $west_size $chain] + $step >= 0} {
    lset west_size $chain [expr {[lindex $west_size $chain] + $step}]
    incr surplus [expr {-$step}]
  }
}

# ORDER WITHIN A SEGMENT
# Nearest neighbour from the segment's entry point.
proc order_by_distance {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered [lindex $flop 0]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# The functional clock root of a flop, through its clock gate if it has one.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Register-port flops run first in a segment, so that a chain crosses from clk_reg to clk at most once.
proc order_segment {flops x y} {
  set register_flops {}
  set core_flops {}
  foreach flop $flops {
    if {[string match *register_mux* [clock_root [lindex $flop 0]]]} {
      lappend register_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  set ordered [order_by_distance $register_flops $x $y]
  if {[llength $ordered] > 0} {
    lassign [term_centre [[lindex $ordered end] getBBox]] x y
  }
  return [concat $ordered [order_by_distance $core_flops $x $y]]
}

proc output_net {block inst name} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Follows a net through any repeaters to the lockup latch that it feeds.
proc lockup_latch {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match DLL* $master_name]} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [lockup_latch [$output getNet]]
        }
      }
    }
  }
  utl::error FLW 831 "no lockup latch behind net [$net getName]"
}

proc term_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# STITCH
set west_flops [lsort -integer -decreasing -index 2 $west_flops]
set east_flops [lsort -integer -decreasing -index 2 $east_flops]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position element kind"
set west_start 0
set east_start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile [lindex $tile_insts [expr {$chain / 4}]]
  set tile_chain [expr {$chain % 4}]
  set position 0
  puts $report "$chain [incr position] scan_in\[$chain\] port"

  # west segment: scan_in, top flops, scan-only flop, tile
  set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
  set previous [$tile_input getNet]
  $tile_input disconnect
  set port_box [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
  set size [lindex $west_size $chain]
  set segment [lrange $west_flops $west_start [expr {$west_start + $size - 1}]]
  incr west_start $size
  lassign [term_centre $port_box] start_x start_y
  lassign [list $start_x $start_y] entry_x entry_y
  foreach flop [order_segment $segment $start_x $start_y] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop "scan_net_[$flop getId]"]
    lassign [term_centre [$flop getBBox]] entry_x entry_y
    puts $report "$chain [incr position] [string map {\\ {}} [$flop getName]] flop"
  }

  # The scan-only flop re-launches the data on the top's core clock, so the tile's lockup latch always takes
  # it from clk_shift0. Its D is tied to its scan input, so it holds no state of its own and behaves alike in
  # shift and capture. It sits beside the end of its segment, among the core flops, so that it shares their
  # clock arrival: placed beside the tile, far from the spine's middle, it came 60 ps after every other flop.
  set east_latch [lockup_latch [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]]
  set core_clock [[$east_latch findITerm CLK] getNet]
  set entry [odb::dbInst_create $block $scan_master "scan_tile_entry_$chain"]
  [$entry findITerm CLK] connect $core_clock
  [$entry findITerm SE] connect $scan_enable
  [$entry findITerm SI] connect $previous
  [$entry findITerm D] connect $previous
  set entry_net [odb::dbNet_create $block "scan_tile_in_$chain"]
  [$entry findITerm QN] connect $entry_net
  $entry setLocation $entry_x $entry_y
  $entry setPlacementStatus PLACED

  # The flop's x1 output reached 0.37 ns of slew at SS on the wire to a tile 90 um away (r10), and no repair
  # stage buffered it, so a buffer beside the flop drives that wire.
  set buffer [odb::dbInst_create $block $buffer_master "scan_tile_buffer_$chain"]
  [$buffer findITerm A] connect $entry_net
  set drive_net [odb::dbNet_create $block "scan_tile_drive_$chain"]
  [$buffer findITerm Y] connect $drive_net
  $tile_input connect $drive_net
  $buffer setLocation $entry_x $entry_y
  $buffer setPlacementStatus PLACED
  puts $report "$chain [incr position] [$entry getName] flop"
  set tile_chain_length [dict get $tile_length $tile_chain]
  puts $report "$chain [incr position] [string map {\\ {}} [$tile getName]]/scan_in\[$tile_chain\] tile $tile_chain_length"

  # east segment: lockup latch, top flops, scan_out
  puts $report "$chain [incr position] [string map {\\ {}} [$east_latch getName]] latch"
  set previous [[$east_latch findITerm Q] getNet]
  set sinks {}
  foreach iterm [$previous getITerms] {
    if {[$iterm getInst] != $east_latch} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  set ports [$previous getBTerms]
  foreach port $ports {
    $port disconnect
  }
  set size [lindex $east_size $chain]
  set segment [lrange $east_flops $east_start [expr {$east_start + $size - 1}]]
  incr east_start $size
  lassign [term_centre [$east_latch getBBox]] start_x start_y
  foreach flop [order_segment $segment $start_x $start_y] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop "scan_net_[$flop getId]"]
    puts $report "$chain [incr position] [string map {\\ {}} [$flop getName]] flop"
  }
  foreach sink $sinks {
    $sink connect $previous
  }
  foreach port $ports {
    $port connect $previous
  }
  puts $report "$chain [incr position] scan_out\[$chain\] port"
  lappend lengths [expr {[lindex $west_size $chain] + 1 + $tile_chain_length + $size}]
}
close $report

utl::info FLW 830 "$chain_count chains stitched: $west_count west and $east_count east flops,\
  lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
