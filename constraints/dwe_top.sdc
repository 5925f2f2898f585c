set clk_period 888.9
set register_period 10000
set test_period 1250
set shift_period 5000

# sign-off names the mode, and the flow reads the functional mode with scan_en left free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set test [expr {$mode in {shift capture}}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
create_clock -name clk_test -period $test_period [get_ports clk_test]

# SHIFT PHASES
# The divider is a two-flop Johnson counter, so each phase is clk_test divided by four and phase N rises at
# N x 1250 ps. The clocks sit on the kit buffers and inverters after the flops, since the tree builder fails on
# a clock defined on a divider's own output.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 5 9} [get_pins -hierarchical *phase_buffer_0/Y]
# second divider flop, one clk_test period later
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {3 7 11} [get_pins -hierarchical *phase_buffer_1/Y]
# first divider flop inverted, half a phase period later
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {5 9 13} [get_pins -hierarchical *phase_inverter_2/Y]
# second divider flop inverted
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {7 11 15} [get_pins -hierarchical *phase_inverter_3/Y]

# FORWARDED SHIFT CLOCK
create_generated_clock -name scan_clk -source [get_pins -hierarchical *phase_buffer_0/Y] -master_clock clk_shift0 -divide_by 1 [get_ports scan_clk]

# MODE
if {$mode eq "shift"} {
  # shift: the muxes pass the phase clocks and every scan flop takes its scan input
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # capture: phase clocks as in shift, with the scan flops taking their functional inputs
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "func"} {
  # func: the muxes pass clk and clk_reg, the divider is held at 00 and the scan flops take their functional inputs
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # flow: functional clocks, with scan_en free so that the shift paths get hold repair too
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set pair_inputs [get_ports {pair_valid[*] pair_data[*] pair_window}]
set pair_outputs [get_ports {pair_ready[*] res_valid[*] res_data[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$test} {
  # The tester changes every input from 0.5 to 2.5 ns after scan_clk rises at its pin, and every output must be
  # valid from 2.5 ns after that rise until the next one. Every port register is on clk_shift0.
  set tester_inputs [concat $pair_inputs $register_inputs $scan_inputs]
  set tester_outputs [concat $pair_outputs $register_outputs $scan_outputs]
  set_input_delay -clock scan_clk -max 2500 $tester_inputs
  set_input_delay -clock scan_clk -min 500 $tester_inputs
  set_output_delay -clock scan_clk -max [expr {$shift_period - 2500}] $tester_outputs
  set_output_delay -clock scan_clk -min 0 $tester_outputs
} else {
  set core_clock [at_mean_arrival clk]
  set_input_delay {*}$core_clock -max 355 $pair_inputs
  set_input_delay {*}$core_clock -min 0 $pair_inputs
  set_output_delay {*}$core_clock -max 400 $pair_outputs
  set_output_delay {*}$core_clock -min 0 $pair_outputs

  set register_clock [at_mean_arrival clk_reg]
  set_input_delay {*}$register_clock -max 4000 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 4000 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs

  # scan ports carry no functional data in func, and take the budgets of the pair ports on their edges
  set_input_delay {*}$core_clock -max 355 $scan_inputs
  set_input_delay {*}$core_clock -min 0 $scan_inputs
  set_output_delay {*}$core_clock -max 400 $scan_outputs
  set_output_delay {*}$core_clock -min 0 $scan_outputs
}

if {$mode eq "flow"} {
  # Flat timing counts the pair ports' budgets from the mean arrival over every register, the tiles' too,
  # which falls later than the top's own. In r12 the reference was 510.7 ps at SS for the top alone and
  # 540.7 ps flat, and with the inputs timed 15 ps later in the flow the top alone met pair_valid[7] by
  # 15.2 ps while flat timing missed it by 14.9 ps. The flow times those inputs 35 ps later: the 30 ps
  # between the two references and 5 ps for their change from one layout to the next.
  set_input_delay {*}$core_clock -max 390 $pair_inputs

  # The delay counts from the pin, not from the tree's mean arrival, so that the bound below starts at the pin.
  set_input_delay -clock clk 0 [get_ports scan_en]

  # scan_en changes only while clk_test is stopped, so it has no relation with any edge of clk or clk_reg. It
  # must settle at every scan flop, clock gate and tile before the tester's first clk_test pulse, and it is
  # bounded to one clk_test period, which the tester waits after changing it.
  set_max_delay $test_period -ignore_clock_latency -from [get_ports scan_en]
  # scan_en is held while every clock that it reaches runs, so it has no hold relation with a clock
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# rst_n and rst_reg_n are asynchronous, and their synchronizers take the raw reset only at the clear pins of
# their two flops (and at the test-mode bypass), so each is bounded to one period of the clock that it resets.
if {$test} {
  set core_bound $shift_period
  set register_bound $shift_period
} else {
  set core_bound $clk_period
  set register_bound $register_period
}
# asynchronous core reset, bounded to one core period
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
# asynchronous core reset, no hold relation with any clock
set_false_path -hold -from [get_ports rst_n]
# The core reset also drops reg_ack through the register block's view of it, and reg_ack's budget is on
# clk_reg, so that path is bounded to the register-clock period like the register reset's own.
set_max_delay $register_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports reg_ack]
# asynchronous register-port reset, bounded to one register-clock period
set_max_delay $register_bound -ignore_clock_latency -from [get_ports rst_reg_n]
# asynchronous register-port reset, no hold relation with any clock
set_false_path -hold -from [get_ports rst_reg_n]

# SCAN INPUTS IN FUNC
# scan_en is held at 0 in func, so no scan flop samples its scan input there. Without this the scan inputs'
# checks would time the chains' steps between clk and clk_reg flops, which carry no functional data.
if {$mode eq "func"} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFHx*]
  # Every lockup latch, the tiles' included, passes a chain's bit on to a scan input or to scan_out only, so
  # with scan_en at 0 no register takes what it passes, and its data checks carry no functional path.
  set_disable_timing -from CLK -to D [get_lib_cells */DLLx1*]
  foreach tile_cell [get_lib_cells -quiet */dwe_tile] {
    for {set chain 0} {$chain < 4} {incr chain} {
      set_disable_timing -from clk -to scan_in\[$chain\] $tile_cell
    }
  }
}

# REGISTER CROSSING
# In func, clk_reg and clk are asynchronous and meet only in the four-phase handshake of the register port. In
# test modes both sides run on clk_shift0 and are timed as ordinary paths. Each crossing is bounded to one core
# period, so that every bit settles well inside the two receiving cycles that the handshake gives it.
if {!$test} {
  set request_capture [get_pins -hierarchical *request_sync*first_stage*/D]
  set acknowledge_capture [get_pins -hierarchical *acknowledge_sync*first_stage*/D]
  set held_request [get_cells -hierarchical {*regs*core_write* *regs*core_address* *regs*core_data*}]
  set held_read [get_cells -hierarchical *regs*core_read_held*]

  # request level into its two-flop synchronizer
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_reg] -to $request_capture
  # request level, no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_reg] -to $request_capture
  # acknowledge level into its two-flop synchronizer
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_capture
  # acknowledge level, no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk] -to $acknowledge_capture
  # held address, data and direction: loaded before the request rises and unchanged until the acknowledge falls
  set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
  # held address, data and direction, no hold relation between asynchronous clocks
  set_false_path -hold -from $held_request -to [get_clocks clk]
  # held read data: loaded at the access and unchanged until the acknowledge has crossed back
  set_max_delay $clk_period -ignore_clock_latency -from $held_read -to [get_clocks clk_reg]
  # held read data, no hold relation between asynchronous clocks
  set_false_path -hold -from $held_read -to [get_clocks clk_reg]
}
