set started [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set slack_limit 0.0
if {[info exists ::env(LIMIT_SLACK_PS)]} {
  set slack_limit $::env(LIMIT_SLACK_PS)
}
set annotation_limit 99.0
if {[info exists ::env(LIMIT_ANNOTATION_PCT)]} {
  set annotation_limit $::env(LIMIT_ANNOTATION_PCT)
}
set tile_count 8
file mkdir $out

# A failure that leaves nothing to measure ends the session at once.
proc stop {line} {
  global mode corner out
  puts "FAIL  flat $mode $corner: $line"
  set summary [open $out/summary.txt w]
  puts $summary [format "%-8s %-8s FAIL  %s" $mode $corner $line]
  close $summary
  exit 1
}

# INPUTS
if {$mode ni {func shift capture} || $corner ni {slow fast typical}} {
  stop "no mode $mode or corner $corner"
}
set libraries $::env(LIBERTY)
if {[llength $libraries] == 0} {
  stop "no Liberty for the $corner corner"
}
foreach file [concat $libraries $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LIBRARIES
# The kit's cells have several timing groups from output ports, which OpenSTA skips.
suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "$library: $message"
  }
}

# NETLISTS
# The tile is read as its own netlist, so its cells are timed in place of its abstract.
foreach netlist [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design dwe_top} message]} {
  stop "link: $message"
}

# OpenSTA links a missing cell or module as a black box with a warning, which leaves its paths untimed.
set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  stop "[llength $unlinked] instances unlinked: [join [lrange $unlinked 0 4] {, }]"
}
set tiles [get_cells -filter "ref_name == dwe_tile" *]
if {[llength $tiles] != $tile_count} {
  stop "[llength $tiles] dwe_tile instances in the top, not $tile_count"
}
puts "flat $mode $corner: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"

# PARASITICS
# The top's SPEF goes first: it replaces any network on its nets, while each tile's port nets join the top's.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "$::env(TOP_SPEF): $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(TILE_SPEF)} message]} {
    stop "$::env(TILE_SPEF) on [get_full_name $tile]: $message"
  }
}

# ANNOTATION
# Coverage counts nets. A driver without a net (the tree builder's dummy loads) has nothing to annotate, and a
# net that crosses a tile's edge counts where its driver is.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set report [open $out/annotation.txt w]
puts -nonewline $report $annotation
close $report
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {$net ne "NULL"} {
      dict set missing [get_full_name $net] 1
    }
  }
}
set owners [list dwe_top]
foreach tile $tiles {
  lappend owners [get_full_name $tile]
}
set coverage_failures 0
foreach owner $owners {
  if {$owner eq "dwe_top"} {
    set nets [get_nets *]
    set prefix ""
  } else {
    set nets [get_nets [string map {[ \\[ ] \\]} $owner]/*]
    set prefix $owner/
  }
  set unannotated 0
  foreach name [dict keys $missing] {
    if {$prefix eq "" ? [string first / $name] < 0 : [string first $prefix $name] == 0} {
      incr unannotated
    }
  }
  set total [llength $nets]
  set percent [expr {$total > 0 ? 100.0 * ($total - $unannotated) / $total : 0.0}]
  set line [format "annotation %s: %d of %d nets, %.2f%% (limit %.2f%%)" \
    $owner [expr {$total - $unannotated}] $total $percent $annotation_limit]
  if {$percent >= $annotation_limit} {
    puts "PASS  flat $mode $corner $line"
  } else {
    puts "FAIL  flat $mode $corner $line"
    incr coverage_failures
  }
}
if {$coverage_failures > 0} {
  stop "$coverage_failures SPEF annotations under $annotation_limit%"
}

# CONSTRAINTS
# The SDC takes its mode from SIGNOFF_MODE, and counts its port budgets from the mean arrival of the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "$::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated register
# unclocked in shift. The scan flops' SE pins take the 1 in place of the port, so that the gates pass the
# clock and the chains' paths stay the ones that shift selects.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

# Callers that measure the loaded design stop here.
if {[info exists flat_load_only]} {
  return
}

# TIMING
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out/hold.rpt
with_output_to_variable endpoints {
  check_setup -verbose -unconstrained_endpoints
}
set report [open $out/unconstrained.txt w]
puts -nonewline $report $endpoints
close $report
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $endpoints -> unconstrained

# The gates' SE pins are endpoints without a clocked arrival once the port's case analysis is lifted. They
# hold a constant 1 throughout shift, so they are counted apart.
set freed 0
if {$mode eq "shift"} {
  set gate_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
    dict set gate_pins [get_full_name $pin] 1
  }
  foreach line [split $endpoints \n] {
    if {[dict exists $gate_pins [string trim $line]]} {
      incr freed
    }
  }
  set unconstrained [expr {$unconstrained - $freed}]
}

set failures 0
foreach {check analysis worst total} [list setup max $setup_worst $setup_total hold min $hold_worst $hold_total] {
  set path [lindex [find_timing_paths -path_delay $analysis -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    stop "no $check path"
  }
  puts [format "flat %s %s %s worst path: %.1f ps from %s (%s) to %s (%s)" $mode $corner $check \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
    [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
  set line [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps (limit %.1f ps)" \
    $mode $corner $check [expr {min(0.0, $worst)}] $total [expr {0.0 - $slack_limit}]]
  if {$worst >= -$slack_limit} {
    puts "PASS  $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}
set line "flat $mode $corner: $unconstrained unconstrained endpoints"
if {$freed > 0} {
  append line ", besides $freed clock-gate SE pins held at 1"
}
puts $line

# SUMMARY
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
set summary [open $out/summary.txt w]
puts $summary [format "%-8s %-8s %9.1f %11.1f %9.1f %11.1f %13d %6d  %s" $mode $corner \
  [expr {min(0.0, $setup_worst)}] $setup_total [expr {min(0.0, $hold_worst)}] $hold_total \
  $unconstrained [expr {[clock seconds] - $started}] $verdict]
close $summary
puts "flat $mode $corner: [expr {[clock seconds] - $started}] s"
puts "FLAT TIMING $verdict"
if {$failures > 0} {
  exit 1
}
