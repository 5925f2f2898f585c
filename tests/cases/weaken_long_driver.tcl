# Gives the drivers of the top's forty longest signal nets that have a weaker cell in their family the weakest
# one, so that the ECO's slew pass (flow/dwe_top/eco_slew.tcl) must find a pin over its bound; the extraction
# comes before, since the weaker cells' pins need not lie under the routed wires. Reads DAMAGE_IN and writes
# DAMAGE_OUT.
# Ten were not enough on r29's layout: its ten longest nets have one load each, and at BUFx2 the worst of them
# reached 266.5 ps at SS against the bound of 288 ps. Among the next thirty, six went over it.
read_db $::env(DAMAGE_IN)
set database [ord::get_db]
set block [ord::get_db_block]

# The weakest cell of a kit cell's family, or "" where it is the weakest itself.
proc weakest_master {database name} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $name match base size vt]} {
    return ""
  }
  set weakest ""
  set weakest_size $size
  foreach lib [$database getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_${vt}\$" [$master getName] match candidate_size] &&
          $candidate_size < $weakest_size} {
        set weakest $master
        set weakest_size $candidate_size
      }
    }
  }
  return $weakest
}

# the combinational drivers of signal nets, by the half perimeter of each net's pins
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" ||
      [regexp {^(SDF|DFF|ICG|DLL|DHL|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  lappend candidates [list $driver [expr {[$box dx] + [$box dy]}]]
}

set weakened 0
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  lassign $candidate driver span
  set name [[$driver getMaster] getName]
  set weakest [weakest_master $database $name]
  if {$weakest eq ""} {
    continue
  }
  $driver swapMaster $weakest
  puts "damage: [$driver getName] $name to [$weakest getName], net span [format %.1f [expr {double($span) / [$block getDbUnitsPerMicron]}]] um"
  incr weakened
  if {$weakened == 40} {
    break
  }
}
if {$weakened == 0} {
  error "damage: no driver of a signal net has a weaker cell in its family"
}
write_db $::env(DAMAGE_OUT)
