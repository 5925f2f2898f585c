source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb

# CHAIN ORDER
# Every top flop and lockup latch that a chain passes is a line of its own, kind flop or latch.
set chain_file $::env(HANDOFF_RESULTS)/scan_chains.txt
set channel [open $chain_file]
set chained {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+) \d+ (\S+) (flop|latch)$} $line match chain element kind]} {
    dict set chained $element $chain
  }
}
close $channel
if {[dict size $chained] == 0} {
  error "unchained: no flop or latch in $chain_file"
}

# REGISTERS OFF THE CHAINS
# The floorplan's scan swap keeps the flops with an asynchronous reset (reset synchronizers and the shift
# divider) off the chains, since no scan flop has a reset pin. Any other register on no chain is a fault of the
# stitching. Clock gates are no registers and are not listed, and the tiles, whose models have registers'
# arcs, are on the chains through their own.
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
}
set found {}
set unchained {}
set stray {}
foreach cell [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {[dict exists $blocks $master]} {
    continue
  }
  if {[dict exists $chained $name]} {
    dict set found $name 1
    continue
  }
  set clock_net -
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 1} {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net ne ""} {
      set clock_net [get_full_name $net]
    }
  }
  lappend unchained [list $name $master $clock_net]
  if {![string match DFFASRHQN* $master]} {
    lappend stray "$name ($master)"
  }
}

# CROSS-CHECK
set missing {}
foreach element [dict keys $chained] {
  if {![dict exists $found $element]} {
    lappend missing $element
  }
}
if {[llength $missing] > 0} {
  error "unchained: [llength $missing] elements of $chain_file are no registers of the top: [lrange $missing 0 4]"
}
if {[llength $stray] > 0} {
  error "unchained: [llength $stray] registers without an asynchronous reset are on no chain: [lrange $stray 0 4]"
}

set list_file $::env(HANDOFF_OUT)/unchained_flops.txt
set channel [open $list_file w]
puts $channel "# instance master clock_net"
foreach entry [lsort -index 0 $unchained] {
  puts $channel [join $entry " "]
}
close $channel
puts "unchained: [llength $unchained] registers on no chain, [dict size $found] on the chains of $chain_file,\
  list $list_file"
