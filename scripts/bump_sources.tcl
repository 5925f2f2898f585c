set database $::env(BUMP_DATABASE)
set output $::env(BUMP_OUTPUT)
set bump_pitch 50.0
set bump_layer M9

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# M9 STRAPS
# Every supply wire on the bump layer, by net, as {x0 y0 x1 y1} in microns.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "no $net_name net in $database"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bump_layer} {
        continue
      }
      dict lappend straps $net_name [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
        expr {$value / double($dbu)}
      }]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    error "$net_name has no $bump_layer straps in $database"
  }
}

# BUMP ARRAY
# One array at the bump pitch, centred on the die, VDD and VSS alternating in a checkerboard with VDD at
# the centre. Each bump feeds its rail at one point: the middle of the nearest strap of its net, at the
# bump's height.
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set columns [expr {int(floor(($die_x1 - $die_x0) / 2 / $bump_pitch))}]
set rows [expr {int(floor(($die_y1 - $die_y0) / 2 / $bump_pitch))}]
set sources [dict create VDD {} VSS {}]
for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$centre_x + $column * $bump_pitch}]
    set bump_y [expr {$centre_y + $row * $bump_pitch}]
    set best {}
    set best_distance inf
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$bump_y < $y0 || $bump_y > $y1} {
        continue
      }
      set distance [expr {abs(($x0 + $x1) / 2 - $bump_x)}]
      if {$distance < $best_distance} {
        set best $strap
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no $net_name strap under the bump at $bump_x $bump_y"
    }
    lassign $best x0 y0 x1 y1
    dict lappend sources $net_name [format {["%s", %.3f, %.3f]} $bump_layer [expr {($x0 + $x1) / 2}] $bump_y]
  }
}

# SIGN-OFF TABLE
# One feed point a line, as layer, x and y in microns. make power-sources writes this table to
# signoff/dwe_top.power.toml, which is committed and included by the top's sign-off configuration, so it is
# written again whenever the top's grid or outline changes.
set handle [open $output w]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \["
  puts $handle "  [join [dict get $sources $net_name] ",\n  "],"
  puts $handle "\]"
}
close $handle
puts "[llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bump sources written to $output"
