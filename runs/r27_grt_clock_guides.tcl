# The global route stage's hook of r27's last trial (runs/r27_pair_budgets.rst), kept with the run record as
# it ran and not part of the flow. As flow/dwe_top/grt_setup.tcl of the branch r27-pair-budgets, each
# incremental end of the stage goes on past the congestion that it reports and is followed by a full global
# route; in addition, the clock nets' guides of the stage's first route are saved when the first incremental
# route starts and put back after every full route, so that the detailed router routes the clock trunks as
# the first route left them.
rename global_route grt_global_route
set ::grt_clock_guides {}
proc grt_snapshot {} {
  set ::grt_clock_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set gs {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      lappend gs [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    dict set ::grt_clock_guides [$net getName] $gs
  }
  puts "PROBE snapshot [dict size $::grt_clock_guides] clock nets"
}
proc grt_restore {} {
  set block [ord::get_db_block]
  set n 0
  dict for {name gs} $::grt_clock_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    foreach g $gs {
      lassign $g layer via x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr n
  }
  puts "PROBE restored $n clock nets"
}
proc global_route {args} {
  if {"-start_incremental" in $args && ![dict size $::grt_clock_guides]} {
    grt_snapshot
  }
  if {"-end_incremental" ni $args} {
    return [grt_global_route {*}$args]
  }
  lappend args -allow_congestion
  grt_global_route {*}$args
  grt_global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
  grt_restore
}
