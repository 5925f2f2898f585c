# TILE STACK GEOMETRY
# Sizes in database units, taken from the tile master, the site and the spine and channel widths of the
# configuration. Tile 0 is the northmost.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwe_tile"} {
    regexp {tile_slot\\?\[(\d+)\\?\]} [$inst getName] match index
    lappend tile_insts [list $index $inst]
  }
}
set tile_insts [lmap entry [lsort -integer -index 0 $tile_insts] {lindex $entry 1}]
set tile_count [llength $tile_insts]
if {$tile_count != 8} {
  utl::error FLW 801 "expected 8 dwe_tile instances, found $tile_count"
}

set tile_master [[lindex $tile_insts 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Tiles sit on the row grid and on the M4 and M6 track grids at once, so that the tile's pins, which lie on
# its own tracks, fall on the top's tracks too. Off-track, the clock pin has no access point (DRT-0073).
proc greatest_divisor {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set stack_grid $row_height
foreach name {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $name] getPitch]
  set stack_grid [expr {$stack_grid * $pitch / [greatest_divisor $stack_grid $pitch]}]
}

set west_spine [expr {int(ceil($::env(WEST_SPINE) * $dbu / $site_width)) * $site_width}]
set east_spine [expr {int(ceil($::env(EAST_SPINE) * $dbu / $site_width)) * $site_width}]
set tile_pitch [expr {int(ceil(($tile_height + $::env(TILE_CHANNEL) * $dbu) / $stack_grid)) * $stack_grid}]
set stack_height [expr {($tile_count - 1) * $tile_pitch + $tile_height}]
set stack_height [expr {int(ceil(double($stack_height) / $row_height)) * $row_height}]
set core_width [expr {int(ceil(double($west_spine + $tile_width + $east_spine) / $site_width)) * $site_width}]
set margin_x [expr {int(ceil($::env(DIE_MARGIN) * $dbu / $site_width)) * $site_width}]
# The north and south margins are whole steps of the stack grid, so that the core origin and every tile stay on
# the row and track grids. Without them the outer rails lie on the die edge, where the grid has no vias, and the
# cells of the first and last rows have no ground (PSM-0069).
set margin_y [expr {int(ceil($::env(DIE_MARGIN) * $dbu / $stack_grid)) * $stack_grid}]
