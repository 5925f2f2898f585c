# PHASE CELL CLONES
# The clock stage clones the phase buffers and inverters next to their loads, but each shift clock is defined
# on the original's output alone, so the clone's loads would go unclocked and the constraints would name two
# pins. The loads go back to the original and the clone is removed.
set block [ord::get_db_block]
foreach clone [$block getInsts] {
  if {![regexp {^clone_\d+_(.*phase_(buffer|inverter)_\d)$} [$clone getName] match original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  set original_net [[$original findITerm Y] getNet]
  set clone_net [[$clone findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] != $clone} {
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  utl::info FLW 844 "clone [$clone getName] merged into $original_name"
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
}

# PHASE CELLS RELEASED
# Kept longer, they stop repair from buffering the divider outputs that drive them (RSZ-3006).
foreach inst [$block getInsts] {
  if {[regexp {\.phase_(buffer|inverter)_\d$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# SHIFT PHASE CELLS
# The cell that drives shift phase k (1 to 3) feeds only the clock muxes of tiles k and k + 4, which lie 242 um
# apart. The placer put it beside tile k, so that it drove tile k + 4 over the whole distance, and the two
# tiles' clocks lay 50 to 80 ps apart after routing. It moves midway between the two muxes, so that both
# branches start with the same wire, and takes the strongest cell of its kind. The clock stays defined on its
# output pin.
set dbu [$block getDbUnitsPerMicron]
set tile_muxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwe_tile"} {
    regexp {tile_slot\\?\[(\d+)} [$inst getName] match index
    lappend tile_muxes [list $index [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]]
  }
}
set tile_muxes [lmap entry [lsort -integer -index 0 $tile_muxes] {lindex $entry 1}]
foreach inst [$block getInsts] {
  if {![regexp {\.phase_(buffer|inverter)_(\d)$} [$inst getName] match kind phase] || $phase == 0} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [expr {$kind eq "buffer" ? "BUFx12f_ASAP7_75t_L" : "INVx13_ASAP7_75t_L"}]]
  set upper [[lindex $tile_muxes $phase] getBBox]
  set lower [[lindex $tile_muxes [expr {$phase + 4}]] getBBox]
  set middle_y [expr {([$upper yMin] + [$lower yMin]) / 2}]
  $inst setLocation [expr {[$upper xMin] - 2 * $dbu}] $middle_y
  $inst setPlacementStatus PLACED
  utl::info FLW 841 [format "%s moved to %.1f um, between the muxes of tiles %d and %d" [$inst getName] \
    [expr {double($middle_y) / $dbu}] $phase [expr {$phase + 4}]]
}

# CORE CLOCK MUX BUFFER
# The core mux, an AO22x2, drives the first cells of the top's own tree, which the tree builder places by the
# top's registers, some 60 to 140 um from one another in the west spine. The tree builder then moves the mux to
# the middle of the cells that it drives (in r21 from 2.1,226.0 um to 38.3,243.0 um), so the mux's load follows
# how far apart placement leaves them: in r20 it drove 27.8 fF at 227.5 ps of slew at global route. The tree's
# buffer now goes in at the mux's output and takes over all of its loads, so that the mux drives one buffer
# input beside it, wherever placement puts the tree; insert_buffer appends a number to both names. The register
# mux's tree, 43 registers within 35 um of one another, needs none.
set core_mux_cell [$block findInst test_clocks.core_mux.select_gate]
set core_mux_box [$core_mux_cell getBBox]
set core_mux_net [[$core_mux_cell findITerm Y] getNet]
set core_mux_loads [expr {[llength [$core_mux_net getITerms]] - 1}]
estimate_parasitics -placement
insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets -of_objects [get_pins test_clocks.core_mux.select_gate/Y]] \
  -location [list [expr {double([$core_mux_box xMax]) / $dbu}] [expr {double([$core_mux_box yMin]) / $dbu}]] \
  -buffer_name test_clocks.core_mux.output_buffer -net_name core_clk_root
source $::env(TOP_FLOW_DIR)/clock_checks.tcl
check_core_mux_output $core_mux_cell
utl::info FLW 851 [format "buffer %s at the core mux (%.1f, %.1f um) takes over its %d loads" \
  $::env(CTS_BUF_LIST) [expr {double([$core_mux_box xMin]) / $dbu}] [expr {double([$core_mux_box yMin]) / $dbu}] \
  $core_mux_loads]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_FLOW_DIR)/scan_crossings.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -digits 1

# TILE INSERTION DELAY
# The tile's Liberty views give its latency as single values, taken with no transition at its clock pin, and
# the top's muxes drive that pin with about 90 ps at SS, where the tile's registers are clocked 14 to 16 ps
# later (r22: flat timing read the tiles that much later than this stage had balanced them). The views stage
# therefore writes a table a corner of the tile's latency by the transition at its clock pin: the earliest and
# the latest arrival over its register clock pins, each midway between early and late, as the top's own
# registers are counted here. Each tile's latency is read from it at the transition of its own pin.
set ::corner_names {slow fast}
foreach corner $::corner_names {
  set table_file $::env(TILE_CLOCK_[string toupper $corner])
  set handle [open $table_file]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 8 || ![string is double -strict [lindex $line 0]]} {
      utl::error FLW 853 "unparsed line in $table_file: $line"
    }
    lappend rows [list [lindex $line 0] [lindex $line 6] [lindex $line 7]]
  }
  close $handle
  if {[llength $rows] < 2} {
    utl::error FLW 853 "$table_file holds [llength $rows] rows"
  }
  set ::tile_latency_table($corner) [lsort -real -index 0 $rows]
  lassign [lindex $::tile_latency_table($corner) 0] transition low high
  utl::info FLW 845 [format "tile latency at the %s corner %.1f to %.1f ps at %.0f ps of pin transition" \
    $corner $low $high $transition]
}

# The tile's latency range at a transition at its clock pin, by linear interpolation between the table's rows.
proc tile_latency {corner transition} {
  set rows $::tile_latency_table($corner)
  set first [lindex $rows 0 0]
  set last [lindex $rows end 0]
  if {$transition < $first || $transition > $last} {
    utl::error FLW 853 [format "tile pin transition %.1f ps lies outside the %s table's %.0f to %.0f ps" \
      $transition $corner $first $last]
  }
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    lassign $lower t0 low0 high0
    lassign $upper t1 low1 high1
    if {$transition <= $t1} {
      set weight [expr {($transition - $t0) / double($t1 - $t0)}]
      return [list [expr {$low0 + $weight * ($low1 - $low0)}] [expr {$high0 + $weight * ($high1 - $high0)}]]
    }
  }
}

# The transition at a tile's clock pin. The slow corner's is taken at both corners, since a pin's slew property
# gives the worst of the loaded corners. The fast corner has the smaller transition, and its table rises by
# 2.7 ps at most from 50 to 100 ps (r22's tile), so the fast corner's figure reads a few ps late at most.
proc tile_pin_transition {tile} {
  set pin [pin_of $tile clk]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# CLOCK MUXES
# Every register clock of the block comes through one of the muxes: the core mux for the top's core flops,
# the register mux for the register block and one mux a tile. Input B1 passes clk or clk_reg, input A1 the
# shift phase, so a delay ahead of one input moves that mode alone.
proc mux_of_tile {tile} {
  return [[[[$tile findITerm clk] getNet] getFirstOutput] getInst]
}

proc pin_of {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

# Arrival of the rising edge at a pin at each corner, midway between early and late, in ps. The times are read
# one corner at a time, since a single figure would be the slow corner's alone.
proc corner_arrivals {pin} {
  set found {}
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $times {
      dict set found $corner [expr {$time * 1e12}]
    }
  }
  return $found
}

proc arrival_at {pin corner} {
  return [dict get [corner_arrivals $pin] $corner]
}

# Branches are balanced at the slow corner, where the tile's own range leaves the least room. The fast corner
# has 40 ps more room and follows within it.
proc arrival {pin} {
  return [arrival_at $pin slow]
}

# Delay cells are legalized before every measurement, so that the wires between them are counted. A swap on
# the same footprint is measured in place.
proc measure_again {} {
  detailed_placement
  measure_in_place
}

proc measure_in_place {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwe_tile"} {
    regexp {tile_slot\\?\[(\d+)\\?\]} [$inst getName] match index
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set core_mux [$block findInst test_clocks.core_mux.select_gate]
set register_mux [$block findInst test_clocks.register_mux.select_gate]

proc register_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name ne "dwe_tile" && ![string match ICG* $cell_name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Latency below a mux, from its output to the registers that it clocks, as the least and greatest value. The
# tree below is the same in every mode, so it is measured once in the functional mode.
proc latency_below {mux pins} {
  set origin [arrival [pin_of $mux Y]]
  set values [lmap pin $pins {expr {[arrival $pin] - $origin}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# DELAY CELLS
# Chains of the delay cell go in ahead of one input pin of a cell, at the cell.
set ::delay_cell $::env(CTS_DELAY_CELL)
set ::delay_cells 0
proc insert_delay {inst input count} {
  set load [pin_of $inst $input]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_cell -net [get_nets -of_objects $load] -load_pins $load \
      -location $location -buffer_name clock_balance_$::delay_cells -net_name clock_balance_net_$::delay_cells
    incr ::delay_cells
  }
}

# LEAF BALANCE
# The tree builder leaves some leaf groups early, such as a lone register on a branch buffer or the east
# spine's leaves. Below each mux, delay cells go in ahead of every leaf driver whose registers arrive more
# than a window before the latest register, until they are inside the window.
proc leaf_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver != "NULL"} {
      dict lappend groups [[$driver getInst] getName] $pin
    }
  }
  return $groups
}

proc balance_leaves {label pins window} {
  set block [ord::get_db_block]
  measure_again
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
  set floor [expr {$latest - $window}]
  set step 30.0
  for {set round 0} {$round < 6} {incr round} {
    set early 0
    dict for {driver_name group} [leaf_groups $pins] {
      set earliest [tcl::mathfunc::min {*}[lmap pin $group {arrival $pin}]]
      if {$earliest >= $floor} {
        continue
      }
      incr early
      set count [expr {max(int(($floor - $earliest) / $step), 1)}]
      set driver [$block findInst $driver_name]
      set net [[sta::sta_to_db_pin [lindex $group 0]] getNet]
      set shared [expr {[llength [$net getITerms]] != [llength $group] + 1}]

      # A driver that also feeds other branches keeps them: one delay cell takes over the group's registers.
      if {$shared || [string match *mux* $driver_name]} {
        set location [[[sta::sta_to_db_pin [lindex $group 0]] getInst] getLocation]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::delay_cell -net [get_nets -of_objects [lindex $group 0]] -load_pins $group \
          -location [lmap value $location {expr {$value / double($dbu)}}] \
          -buffer_name clock_balance_$::delay_cells -net_name clock_balance_net_$::delay_cells
        incr ::delay_cells
        continue
      }
      set clock_input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      insert_delay $driver $clock_input $count
    }
    measure_again
    set now [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
    utl::info FLW 848 [format "%s round %d: latest register %.1f ps, %d leaf groups before %.1f ps, %d delay cells in all" \
      $label $round $now $early $floor $::delay_cells]
    if {$early == 0} {
      return
    }
  }
}

set_case_analysis 0 [get_ports test_mode]
balance_leaves "core tree" [register_pins clk] 50.0
balance_leaves "register tree" [register_pins clk_reg] 50.0
measure_again

set core_below [latency_below $core_mux [register_pins clk]]
set register_below [latency_below $register_mux [register_pins clk_reg]]
set tile_below {}
foreach tile $tiles {
  set stub [expr {[arrival [pin_of $tile clk]] - [arrival [pin_of [mux_of_tile $tile] Y]]}]
  set transition [tile_pin_transition $tile]
  lassign [tile_latency slow $transition] low high
  lappend tile_below [list [expr {$stub + $low}] [expr {$stub + $high}]]
  utl::info FLW 854 [format "%s: %.1f ps of transition at its clock pin, latency %.1f to %.1f ps" \
    [$tile getName] $transition $low $high]
}
utl::info FLW 846 [format "below the core mux %.1f to %.1f ps, below the register mux %.1f to %.1f ps" \
  {*}$core_below {*}$register_below]

# BALANCE AT THE MUX INPUTS
# In each mode the branches of one clock are centred on the latest of them: delay cells go in ahead of the
# mux input of every earlier branch. A branch is a mux input and the latency range below its mux. The first
# cells of a branch are counted from the delay cell's 23 ps at the slow corner, and later ones from what the
# first measured there, without overshoot.
proc centres {branches} {
  measure_again
  set values {}
  foreach branch $branches {
    lassign $branch mux input low high
    lappend values [expr {[arrival [pin_of $mux Y]] + ($low + $high) / 2.0}]
  }
  return $values
}

proc balance {label branches} {
  set tolerance 5.0
  set first [centres $branches]
  set counts [lrepeat [llength $branches] 0]
  # The target stays the latest branch as first measured, so that a branch that overshoots is not chased.
  set target [tcl::mathfunc::max {*}$first]
  for {set round 0} {$round < 4} {incr round} {
    set now [expr {$round == 0 ? $first : [centres $branches]}]
    utl::info FLW 847 [format "%s round %d: branch centres within %.1f ps, %d delay cells in all" \
      $label $round [expr {[tcl::mathfunc::max {*}$now] - [tcl::mathfunc::min {*}$now]}] $::delay_cells]
    set changed 0
    set index 0
    foreach branch $branches start $first centre $now count $counts {
      lassign $branch mux input
      if {$target - $centre > $tolerance} {
        set step [expr {$count > 0 ? max(($centre - $start) / $count, 1.0) : 23.0}]
        set more [expr {max(int(($target - $centre) / $step), 1)}]
        insert_delay $mux $input $more
        lset counts $index [expr {$count + $more}]
        set changed 1
      }
      incr index
    }
    if {!$changed} {
      break
    }
  }
  fine_trim $label $branches $target $tolerance
}

# FINE TRIM
# The rounds leave a branch up to one delay cell (about 23 ps) early of the target, or a little late of it.
# Every branch still more than the tolerance early takes one more delay cell. Then, while a branch is more
# than half the tolerance off the target either way, each of its delay cells in turn is tried as every
# master of the trim set (six buffer sizes, regular and low Vt), legalized and timed at the slow corner, and
# keeps the master that brings the branch nearest the target. A low-Vt twin alone moves a cell by about
# 14 ps at the slow corner, more than the tolerance; the sizes between give steps of 1 to 6 ps.
proc branch_centre {branch} {
  lassign $branch mux input low high
  return [expr {[arrival [pin_of $mux Y]] + ($low + $high) / 2.0}]
}

proc delay_chain {mux input} {
  set cells {}
  set iterm [sta::sta_to_db_pin [pin_of $mux $input]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

proc fine_trim {label branches target tolerance} {
  foreach branch $branches centre [centres $branches] {
    lassign $branch mux input
    if {$target - $centre > $tolerance} {
      insert_delay $mux $input 1
    }
  }
  centres $branches
  set swapped 0
  set trim_set {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx4f BUFx6f} {
    foreach vt {R L} {
      lappend trim_set ${size}_ASAP7_75t_$vt
    }
  }
  foreach branch $branches {
    lassign $branch mux input
    foreach cell [delay_chain $mux $input] {
      set off [expr {[branch_centre $branch] - $target}]
      if {abs($off) <= $tolerance / 2.0} {
        break
      }
      set original [[$cell getMaster] getName]
      set best $original
      set best_off $off
      foreach master $trim_set {
        if {$master eq $original} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
        measure_again
        set now_off [expr {[branch_centre $branch] - $target}]
        if {abs($now_off) < abs($best_off)} {
          set best $master
          set best_off $now_off
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $best]
      measure_again
      if {$best ne $original} {
        incr swapped
      }
    }
  }
  set now [centres $branches]
  utl::info FLW 849 [format "%s fine trim, %d delay cells given another master: branch centres within %.1f ps, %d delay cells in all" \
    $label $swapped [expr {[tcl::mathfunc::max {*}$now] - [tcl::mathfunc::min {*}$now]}] $::delay_cells]
}

# TRUNK WIRES
# Every net from a clock's source to a mux input is routed at the tree root's non-default rule (CLOCK TRUNK
# SPACING, below), while this stage's estimate prices every clock wire at M5's figures, 19.3 ohm/um and 0.172
# fF/um, which are those of a wire at the kit's least spacing. In r23's flow extraction of the final database,
# the clock nets at that rule and over 20 um long came to 21.8 ohm/um and 0.107 fF/um (1,168 um in all), and the
# nets at the default rule to 41.5 ohm/um and 0.159 fF/um (1,242 um). With every clock wire at M5's figures the
# balance had read the long trunks slower than they routed: flat timing found tiles 0 and 7, at the far ends of
# both trunks, the earliest and tiles 3 and 4 the latest, their earliest registers 23 ps apart at SS. The mux
# inputs are therefore balanced with the clock wires at the trunk's figures, while the latency below each mux
# was measured above at M5's, as before; design and timing repair keep M5's.
proc trunk_wires {} {
  set_wire_rc -clock -resistance 2.18e-2 -capacitance 1.07e-1
}

proc tree_wires {} {
  set_wire_rc -clock -layer M5
}

trunk_wires
set_case_analysis 0 [get_ports test_mode]
set branches [list [list $core_mux B1 {*}$core_below]]
foreach tile $tiles below $tile_below {
  lappend branches [list [mux_of_tile $tile] B1 {*}$below]
}
balance clk $branches

set_case_analysis 1 [get_ports test_mode]
set branches [list [list $core_mux A1 {*}$core_below] [list $register_mux A1 {*}$register_below]]
foreach index {0 4} {
  lappend branches [list [mux_of_tile [lindex $tiles $index]] A1 {*}[lindex $tile_below $index]]
}
balance clk_shift0 $branches
for {set phase 1} {$phase < 4} {incr phase} {
  set branches {}
  foreach index [list $phase [expr {$phase + 4}]] {
    lappend branches [list [mux_of_tile [lindex $tiles $index]] A1 {*}[lindex $tile_below $index]]
  }
  balance clk_shift$phase $branches
}
set_case_analysis 0 [get_ports test_mode]

# SPREAD BY CLOCK
# The stage's estimate of each clock's registers at each corner: each branch at the trunk's figures up to its
# mux's output and at M5's below it. Registers of the top are grouped by the mux above them; a tile's registers
# are its pin's arrival plus its latency range at its pin's transition.
proc mux_outputs {muxes} {
  set found {}
  foreach mux $muxes {
    dict set found [$mux getName] [corner_arrivals [pin_of $mux Y]]
  }
  return $found
}

# The arrival at a pin below a mux, measured with M5's figures, moved by the mux output's arrival at the trunk's.
proc composite_arrival {pin mux trunk corner} {
  return [expr {[arrival_at $pin $corner] - [arrival_at [pin_of $mux Y] $corner] \
    + [dict get $trunk [$mux getName] $corner]}]
}

proc report_spread {label groups tiles trunk} {
  foreach corner $::corner_names {
    set values {}
    foreach group $groups {
      lassign $group mux pins
      foreach pin $pins {
        lappend values [composite_arrival $pin $mux $trunk $corner]
      }
    }
    set count [llength $values]
    set top_range none
    if {$count > 0} {
      set top_range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach tile $tiles {
      set pin_arrival [composite_arrival [pin_of $tile clk] [mux_of_tile $tile] $trunk $corner]
      lassign [tile_latency $corner [tile_pin_transition $tile]] low high
      lappend values [expr {$pin_arrival + $low}] [expr {$pin_arrival + $high}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    utl::info FLW 843 [format "%s at the %s corner: %d top registers %s, with %d tiles %.1f to %.1f ps, spread %.1f ps" \
      $label $corner $count $top_range [llength $tiles] $low $high [expr {$high - $low}]]
  }
}

proc tiles_of_clock {tiles clock_name} {
  set found {}
  foreach tile $tiles {
    if {[lsearch -exact [get_property [get_property [pin_of $tile clk] clocks] full_name] $clock_name] >= 0} {
      lappend found $tile
    }
  }
  return $found
}

set all_muxes [concat [list $core_mux $register_mux] [lmap tile $tiles {mux_of_tile $tile}]]
set core_pins [register_pins clk]
set register_block_pins [register_pins clk_reg]
measure_again
set trunk [mux_outputs $all_muxes]
tree_wires
measure_again
report_spread clk [list [list $core_mux $core_pins]] $tiles $trunk

# In the shift modes the top's registers on clk_shift0 are those below the core and the register muxes.
set_case_analysis 1 [get_ports test_mode]
trunk_wires
measure_again
set trunk [mux_outputs $all_muxes]
tree_wires
measure_again
set below_mux [dict create]
foreach pin $core_pins {
  dict set below_mux [get_full_name $pin] core
}
foreach pin $register_block_pins {
  dict set below_mux [get_full_name $pin] register
}
set shift_core {}
set shift_register {}
foreach pin [register_pins clk_shift0] {
  set name [get_full_name $pin]
  if {![dict exists $below_mux $name]} {
    utl::error FLW 857 "clk_shift0 register clock pin $name lies below neither the core nor the register mux"
  }
  lappend shift_[dict get $below_mux $name] $pin
}
for {set phase 0} {$phase < 4} {incr phase} {
  set groups {}
  if {$phase == 0} {
    set groups [list [list $core_mux $shift_core] [list $register_mux $shift_register]]
  }
  report_spread clk_shift$phase $groups [tiles_of_clock $tiles clk_shift$phase] $trunk
}
set_case_analysis 0 [get_ports test_mode]

# REPAIR
# Hold repair takes the buffer with the most delay per area. The delay cell HB4xp67 has about twice that of
# BUFx2, and so halves the hold buffers' area, but the weak cells stay out of every other repair: port
# buffering and design repair took HB4xp67 as their buffer when it was free.
estimate_parasitics -placement
repair_timing_helper -setup
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cell
repair_timing_helper -hold

# TEST-MODE HOLD
# With test_mode high the register block and the core share clk_shift0, so paths that cross clocks in func,
# such as the held read data into reg_rdata, become paths within one clock that only the test modes time.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
repair_timing_helper -hold
set_case_analysis 0 [get_ports test_mode]
set_dont_use $hold_cell
detailed_placement
check_placement

# CLOCK TRUNK SPACING
# In r22 the trunk from the tree's root to the clock muxes of tiles 5 to 7, one M5 wire of 173 um in the west
# spine, ran beside signal wires at the kit's least spacing: 28.7 fF of its 36.6 fF was coupling, and the inputs
# of the muxes of tiles 6 and 7 came 17.9 and 16.6 ps later than this stage had estimated. The north trunk (21.2
# fF of coupling in 31.4 fF) took those of tiles 0 and 1 4.5 and 8.8 ps later. The tree builder gives only the root nets its
# non-default rule, the kit's widths at twice its spacing. Every net from a clock's source to an input of the
# core, register and tile muxes now takes the same rule, so that the trunks' delay depends less on their
# neighbours, as the tree's estimate assumes. The walk goes up through buffers and inverters and stops at a
# port or at any other cell, such as the shift divider's flops.
set trunk_rule [[$block findNet clk] getNonDefaultRule]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 855 "the clock root net clk has no non-default rule"
}
set trunk_nets [dict create]
foreach mux [concat [list $core_mux $register_mux] [lmap tile $tiles {mux_of_tile $tile}]] {
  foreach input {A1 B1} {
    set iterm [$mux findITerm $input]
    while {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $trunk_nets [$net getName]]} {
        break
      }
      dict set trunk_nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
}
set assigned 0
dict for {name net} $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    incr assigned
  }
}
utl::info FLW 856 [format "clock trunk: %d nets up from the mux inputs, %d given the rule %s" \
  [dict size $trunk_nets] $assigned [$trunk_rule getName]]
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
