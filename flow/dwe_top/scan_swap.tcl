source $::env(TOP_FLOW_DIR)/../common/scan.tcl
set block [ord::get_db_block]

# PHASE CELLS
# The shift clocks are defined on these kit buffers and inverters, which the placer's buffer removal and the
# tree stage's inverter cloning would otherwise replace. They are released once the clock tree is built.
# Their input nets are kept as well: timing-driven placement otherwise tries to buffer a divider output ahead
# of the kept cells and stops (RSZ-3006).
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {\.phase_(buffer|inverter)_\d$} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm A] getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 810 "$kept phase cells kept"

# SCAN FLOPS
# Every plain flop of the top becomes SDFHx1. The reset synchronizer and shift divider flops have an
# asynchronous reset, which no scan flop has, so they keep their cell and stay off the chains.
set swapped [scan_swap_flops scan_en]
set asynchronous 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}
utl::info FLW 811 "$swapped flops swapped to SDFHx1, $asynchronous asynchronous-reset flops kept off the chains"

# CONSTRAINTS AGAIN
# Destroying a flop drops it from every exception that named it, and the floorplan then writes the
# exceptions with empty lists (set_max_delay -from {} reads as from everywhere). The constraints are read
# afresh so that they find the scan flops under the same names.
sta::clear_sta
read_sdc $::env(TOP_SDC_FILE)
