# TRUNK ESTIMATE CHECK
# The top's tree stage balances the branches of each clock at its clock muxes' outputs, with the trunks up to
# the muxes priced by its own wire figures (proc trunk_wires in flow/dwe_top/cts.tcl), and nothing else in the
# flow compares those figures with the routed trunks. This check times the mux outputs twice at one corner:
# on the tree stage's database with the trunk figures (SOURCE=estimate, which writes TABLE), and on the final
# database with the flow's extraction (SOURCE=routed, which reads TABLE and judges). For each clock, each
# branch's arrival is taken from the mean over that clock's branches, and the estimate's offset must lie within
# the limit of the routed one.
#
# The limit is the balance's own tolerance, 5 ps: the stage centres each branch within it of its target, which
# means little where the figures it balances with are further off the routed trunk than that. On r23's
# databases the trunk figures came within 3.5 ps at SS, and M5's figures (tests/cases/trunk_wires_m5.tcl) were
# 9.2 ps off for clk and 21.8 ps for clk_shift0.
#
# Environment: SOURCE (estimate or routed), CORNER, LIBERTY, EXTRA_LIBERTY, ODB, SDC, TABLE; SPEF (routed);
# FLOW_HOME (estimate); CTS_SCRIPT, the tree stage's script, from which proc trunk_wires is taken, or
# TRUNK_WIRES_CASE, a file that defines it in its place (the check's bad input); LIMIT_PS.

set source $::env(SOURCE)
set corner $::env(CORNER)
set limit 5.0
if {[info exists ::env(LIMIT_PS)]} {
  set limit $::env(LIMIT_PS)
}
if {$source ni {estimate routed}} {
  error "SOURCE is $source, not estimate or routed"
}

set inputs [expr {$source eq "routed" ? {ODB SDC SPEF TABLE} : {ODB SDC}}]
foreach name $inputs {
  if {![file readable $::env($name)]} {
    error "$name: no file at $::env($name)"
  }
}
if {[llength $::env(LIBERTY)] == 0} {
  error "no Liberty for the $corner corner"
}
set extra [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]
if {[llength $extra] == 0} {
  error "no tile Liberty for the $corner corner (EXTRA_LIBERTY)"
}
foreach library [concat $::env(LIBERTY) $extra] {
  read_liberty $library
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$source eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(TRUNK_WIRES_CASE)]} {
    source $::env(TRUNK_WIRES_CASE)
    puts "note: trunk figures from $::env(TRUNK_WIRES_CASE)"
  } else {
    set handle [open $::env(CTS_SCRIPT)]
    set text [read $handle]
    close $handle
    if {![regexp {\nproc trunk_wires \{\} \{\n[^\n]*\n\}} $text definition]} {
      error "no proc trunk_wires in $::env(CTS_SCRIPT)"
    }
    eval $definition
    puts "note: trunk figures from $::env(CTS_SCRIPT): [string trim [lindex [split $definition \n] 2]]"
  }
  trunk_wires
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# BRANCHES
# A branch is a clock mux's output: the core and register muxes by name, and each tile's by the driver of its
# clock pin, as the tree stage finds them.
set block [ord::get_db_block]
set tile_mux {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwe_tile"} {
    if {![regexp {tile_slot\\?\[(\d+)\\?\]} [$inst getName] match index]} {
      error "tile instance [$inst getName] has no slot index"
    }
    dict set tile_mux $index [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  }
}
if {[dict size $tile_mux] != 8} {
  error "found [dict size $tile_mux] tiles, not 8"
}
proc tile_branch {index} {
  return [[dict get $::tile_mux $index] getName]
}
set core test_clocks.core_mux.select_gate
set register test_clocks.register_mux.select_gate
set clocks [list \
  clk 0 [concat [list $core] [lmap index {0 1 2 3 4 5 6 7} {tile_branch $index}]] \
  clk_shift0 1 [list $core $register [tile_branch 0] [tile_branch 4]] \
  clk_shift1 1 [list [tile_branch 1] [tile_branch 5]] \
  clk_shift2 1 [list [tile_branch 2] [tile_branch 6]] \
  clk_shift3 1 [list [tile_branch 3] [tile_branch 7]]]

# The rising edge's arrival at the output, midway between early and late, in ps.
proc mid_arrival {clock_name mux} {
  set pin [get_pins $mux/Y]
  if {[lsearch -exact [get_property [get_property $pin clocks] full_name] $clock_name] < 0} {
    error "$clock_name does not reach $mux/Y"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$clock_name has no arrival at $mux/Y"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

set offsets {}
foreach {clock_name test_mode muxes} $clocks {
  set_case_analysis $test_mode [get_ports test_mode]
  sta::worst_slack_cmd max
  set arrivals [lmap mux $muxes {mid_arrival $clock_name $mux}]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  foreach mux $muxes arrival $arrivals {
    dict set offsets $clock_name $mux [expr {$arrival - $mean}]
  }
}

if {$source eq "estimate"} {
  set handle [open $::env(TABLE) w]
  puts $handle "# clock, mux, offset of the estimated arrival from the clock's mean at $corner (ps); check_trunk_estimate.tcl"
  dict for {clock_name branches} $offsets {
    dict for {mux offset} $branches {
      puts $handle [list $clock_name $mux [format %.2f $offset]]
    }
  }
  close $handle
  puts "TRUNK ESTIMATE WRITTEN $::env(TABLE)"
  exit 0
}

# JUDGEMENT
set estimate {}
set handle [open $::env(TABLE)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    error "unparsed line in $::env(TABLE): $line"
  }
  dict set estimate [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $handle

set failures 0
dict for {clock_name branches} $offsets {
  set worst 0.0
  set worst_mux ""
  dict for {mux offset} $branches {
    if {![dict exists $estimate $clock_name $mux]} {
      error "$clock_name $mux is not in $::env(TABLE)"
    }
    set estimated [dict get $estimate $clock_name $mux]
    set miss [expr {$estimated - $offset}]
    puts [format "  %s %s %s: routed %+.1f ps, estimated %+.1f ps, off by %+.1f ps" \
      $corner $clock_name $mux $offset $estimated $miss]
    if {abs($miss) >= abs($worst)} {
      set worst $miss
      set worst_mux $mux
    }
  }
  set line [format "%s %s: estimate off the routed trunk by at most %.1f ps at %s (limit %.1f ps)" \
    $corner $clock_name [expr {abs($worst)}] $worst_mux $limit]
  if {abs($worst) <= $limit} {
    puts "PASS  $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}
if {[dict size $estimate] != [dict size $offsets]} {
  error "$::env(TABLE) holds [dict size $estimate] clocks, the routed design [dict size $offsets]"
}
if {$failures > 0} {
  puts "TRUNK ESTIMATE FAIL"
  exit 1
}
puts "TRUNK ESTIMATE PASS"
