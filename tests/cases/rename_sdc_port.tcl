# Writes a copy of a hand-off SDC in which one port carries a name that the netlist does not have, so that the
# hand-off check must find the constraints that match nothing.
lassign $argv source target port renamed
set input [open $source r]
set text [read $input]
close $input

set pattern "\[get_ports {$port}\]"
set count [llength [regexp -all -inline -- [string map {[ \\[ ] \\] \{ \\\{ \} \\\}} $pattern] $text]]
if {$count == 0} {
  error "rename sdc port: no get_ports {$port} in $source"
}
set text [string map [list $pattern "\[get_ports {$renamed}\]"] $text]

set output [open $target w]
puts -nonewline $output $text
close $output
puts "damage: port $port renamed to $renamed in $count commands of $source"
