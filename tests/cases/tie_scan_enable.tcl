# Writes a tile netlist in which the scan enable of t1_valid is tied high. The flop still shifts, but in capture
# it takes its scan input instead of its D, so the capture simulation must fail on the chain that holds it.
read_db $::env(ODB)
set block [ord::get_db_block]

set flops [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {t1_valid*}]
if {[llength $flops] != 1} {
  error "tie scan enable: expected one t1_valid flop, found [llength $flops]"
}
set flop [$block findInst [lindex $flops 0]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] scan_enable_tie]
set tied [odb::dbNet_create $block scan_enable_tied]
[$tie findITerm H] connect $tied
set scan_enable [$flop findITerm SE]
$scan_enable disconnect
$scan_enable connect $tied
puts "tie scan enable: [$flop getName] now has its scan enable tied high"

write_verilog $::env(NETLIST)
