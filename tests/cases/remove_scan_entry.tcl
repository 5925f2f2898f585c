# Writes a top netlist and chain order in which the west segments of chains 5, 10 and 15 end without their
# scan-only flop. Each tile's first flop then takes the segment's last flop's bit in the same group, so shift
# still works but that flop's captured bit never reaches scan_out, and the capture simulation must fail.
read_db $::env(ODB)
set block [ord::get_db_block]

set removed {}
foreach chain {5 10 15} {
  set entry [$block findInst "scan_tile_entry_$chain"]
  if {$entry == "NULL"} {
    error "remove scan entry: scan_tile_entry_$chain not found in the database"
  }
  set scan_input [[$entry findITerm SI] getNet]
  set output [[$entry findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $entry} {
      $iterm disconnect
      $iterm connect $scan_input
    }
  }
  odb::dbInst_destroy $entry
  lappend removed [list $chain scan_tile_entry_$chain]
  puts "remove scan entry: chain $chain now enters its tile from [$scan_input getName]"
}

write_verilog $::env(NETLIST)

# CHAIN ORDER
# the same order without the removed flops, numbered again
set input [open $::env(CHAINS) r]
set output [open $::env(DAMAGED_CHAINS) w]
puts $output [gets $input]
set position [dict create]
while {[gets $input line] >= 0} {
  lassign $line chain number name
  if {[list $chain $name] in $removed} {
    continue
  }
  dict incr position $chain
  puts $output [join [lreplace $line 1 1 [dict get $position $chain]] " "]
}
close $input
close $output
