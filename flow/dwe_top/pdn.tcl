# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINES AND CHANNELS
# Rails on M1 and M2, M5 and M6 straps as in the tile. Over the tiles these layers belong to the tile,
# so the straps stop at the tile halos.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# UPPER MESH
# M7 runs north-south over spines and tiles alike and lands on the M6 straps of both. M8 and M9 spread the
# bump current; each M9 pair keeps a strap of either net within 3.2 um of any bump centre. The top's own
# drop at the functional peak was over its 1.6% share with M7 at a 10.8 um pitch and M8 and M9 at 1.6 um
# (r12), and worst in the middle of the spines, where the crossbar draws. M7 every 5.4 um and M8 and M9 at
# the deck's widest strap, 2.0 um, 1.2 um apart (M8.S.8 and M9.S.8 want 1.0 um beside an edge of 1 um or
# more), took 28% (VDD) and 22% (VSS) off the top's worst drop in the comparison of grids recorded with r14.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.6

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells dwe_tile -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
