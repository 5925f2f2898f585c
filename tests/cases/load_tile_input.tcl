# Writes a copy of the tile's SPEF in which the wire of one input port's net has 200 times its resistance and
# its capacitance, so that the tile's views stage must find the slew that the wire adds inside the tile over
# its bound.
lassign $argv source target port
set input [open $source r]
set output [open $target w]
set net {}
set in_net 0
set damaged 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set in_net 1
    set net [list $line]
    continue
  }
  if {!$in_net} {
    puts $output $line
    continue
  }
  lappend net $line
  if {![string match {\*END*} $line]} {
    continue
  }
  set in_net 0
  set ours [expr {[lsearch -exact $net "*P $port I"] >= 0}]
  set section ""
  foreach entry $net {
    if {[string match {\*D_NET *} $entry]} {
      lassign $entry keyword name total
      if {$ours} {
        set entry "$keyword $name [expr {$total * 200}]"
      }
    } elseif {[string match {\**} $entry]} {
      set section $entry
    } elseif {$ours && $section eq "*RES" && [llength $entry] == 4} {
      lassign $entry index from to resistance
      set entry "$index $from $to [expr {$resistance * 200}]"
      incr damaged
    } elseif {$ours && $section eq "*CAP" && [llength $entry] == 3} {
      lassign $entry index node capacitance
      set entry "$index $node [expr {$capacitance * 200}]"
    } elseif {$ours && $section eq "*CAP" && [llength $entry] == 4} {
      lassign $entry index node other capacitance
      set entry "$index $node $other [expr {$capacitance * 200}]"
    }
    puts $output $entry
  }
}
close $input
close $output

if {$damaged == 0} {
  error "load tile input: no resistor on the net of $port in $source"
}
puts "damage: $damaged resistors and the capacitance of the net of $port multiplied by 200 in $source"
