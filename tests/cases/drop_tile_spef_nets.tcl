# Writes a copy of the tile's SPEF without every second net, so that flat timing must find each tile
# instance's annotation under its limit.
lassign $argv source target
set input [open $source r]
set output [open $target w]
set nets 0
set dropped 0
set dropping 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
    set dropping [expr {$nets % 2 == 0}]
    incr dropped $dropping
  }
  if {!$dropping} {
    puts $output $line
  }
  if {[string match {\*END*} $line]} {
    set dropping 0
  }
}
close $input
close $output

if {$dropped == 0} {
  error "drop tile SPEF nets: no net in $source"
}
puts "damage: $dropped of $nets nets dropped from $source"
