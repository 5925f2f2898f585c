# TEST MODE NET
# test_mode is constant under the flow's case analysis, so neither port buffering nor design repair touches
# it, yet it runs the length of the west spine to ten clock muxes and the divider. The case analysis is
# lifted for this session alone, so that repair_design buffers the net.
unset_case_analysis [get_ports test_mode]

# FORWARDED SHIFT CLOCK
# Port buffering leaves scan_clk alone, since a clock reaches it, so the gate that forwards clk_shift0 would
# drive the port directly.
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets scan_clk] -buffer_name scan_clk_port_buffer \
  -net_name scan_clk_gated
