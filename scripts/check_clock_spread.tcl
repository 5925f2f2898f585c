set mode $::env(MODE)
set corner $::env(CORNER)
set limit 100.0
if {[info exists ::env(LIMIT_SPREAD_PS)]} {
  set limit $::env(LIMIT_SPREAD_PS)
}
set patterns [dict get {func {clk} shift {clk_shift*}} $mode]

# DESIGN
# Given TOP_NETLIST, both netlists and their SPEFs are read as flat timing reads them, so every register of
# the block counts. Otherwise the level's own database is read, in which a hardened block is a macro whose
# registers are not seen.
if {[info exists ::env(TOP_NETLIST)]} {
  set level flat
  set flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  set level $::env(LEVEL)
  foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
      error "$name: no file at $::env($name)"
    }
  }
  if {[llength $::env(LIBERTY)] == 0} {
    error "no Liberty for the $corner corner"
  }
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  if {[info exists ::env(EXTRA_LIBERTY)]} {
    foreach library $::env(EXTRA_LIBERTY) {
      read_liberty $library
    }
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave the gated registers
  # without a clock in shift. The tree is the same with scan_en free, so its case analysis is lifted here.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# HARDENED BLOCKS
# At the top, the tile's view makes its clock pin a register pin without the tile's own insertion delay, so
# the tiles' pins are left out. In a flat run they are hierarchical pins, which are no registers.
set block_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dwe_tile" *]] {
  dict set block_pins [get_full_name $pin] 1
}

# SPREAD
set home [expr {$level eq "flat" ? "dwe_top" : $level}]
set clocks [get_clocks $patterns]
if {[llength $clocks] == 0} {
  error "no clock matches $patterns in $mode"
}
set failures 0
foreach clock $clocks {
  set name [get_name $clock]
  set pins {}
  set blocks 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[dict exists $block_pins [get_full_name $pin]]} {
      incr blocks
    } else {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && $blocks > 0} {
    puts "note: $name reaches only hardened blocks at this level"
    continue
  }
  if {[llength $pins] == 0} {
    error "$name reaches no register in $mode"
  }
  set spreads {}
  foreach analysis {max min} {
    set earliest {}
    set latest {}
    set groups {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_${analysis}_rise]
      set pin_name [get_full_name $pin]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "$name has no $analysis arrival at $pin_name"
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $pin_name
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin $pin_name
      }

      # a tile's registers lie one level below the top's
      set parts [split $pin_name /]
      set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : $home}]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] count low high
        dict set groups $group [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set groups $group [list 1 $arrival $arrival]
      }
    }
    set spread [expr {$latest - $earliest}]
    lappend spreads $spread
    puts [format "%s %s %s %s: %d register clock pins, %s arrival %.1f to %.1f ps, spread %.1f ps (%s to %s)" \
      $level $mode $corner $name [llength $pins] $analysis $earliest $latest $spread $earliest_pin $latest_pin]
    foreach group [lsort [dict keys $groups]] {
      lassign [dict get $groups $group] count low high
      puts [format "  %s %s arrival %.1f to %.1f ps over %d pins" $group $analysis $low $high $count]
    }
  }
  set worst [tcl::mathfunc::max {*}$spreads]
  set line [format "%s %s %s %s: spread %.1f ps (limit %.1f ps)" $level $mode $corner $name $worst $limit]
  if {$worst <= $limit} {
    puts "PASS  $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}

if {$level eq "dwe_tile"} {
  puts "note: tile registers only; the flat run covers the block"
} elseif {$level eq "dwe_top"} {
  puts "note: registers inside hardened blocks are not counted; the flat run covers the block"
}
if {$failures > 0} {
  puts "CLOCK SPREAD FAIL"
  exit 1
}
puts "CLOCK SPREAD PASS"
