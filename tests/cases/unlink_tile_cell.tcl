# Writes a copy of the tile's netlist in which one inverter names a cell that no Liberty holds, so that flat
# timing must find it unlinked in all eight tiles.
lassign $argv source target
set input [open $source r]
set text [read $input]
close $input

if {[regsub {\n( +)INVx1_ASAP7_75t_(R|L|SL) } $text "\n\\1INVx1_ASAP7_75t_MISSING " text] != 1} {
  error "unlink tile cell: no INVx1 in $source"
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "damage: one inverter of $source renamed to INVx1_ASAP7_75t_MISSING"
