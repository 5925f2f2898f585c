# ROUTED TIMING BY CORNER
# The final report reads the extracted parasitics for one corner only, which leaves the fast corner's hold a few
# picoseconds off. They are read again for each corner, and the worst paths reported at each.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
