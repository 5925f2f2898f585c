# Bad input of check-trunk-estimate: the clock trunks priced at M5's figures, as every clock wire was before
# r24, which read the long trunks slower than they route.
proc trunk_wires {} {
  set_wire_rc -clock -layer M5
}
