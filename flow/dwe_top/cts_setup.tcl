# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at about 19.
set_wire_rc -clock -layer M5

# DIVIDER OUTPUTS
# Placement keeps the nets into the phase cells, and the tree builder must drive them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.phase_(buffer|inverter)_\d$} [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 0
  }
}
