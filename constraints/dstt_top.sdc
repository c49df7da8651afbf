# Top level timing (ps, fF)

# Pick the mode: func and shift come from sign-off, and the layout flow runs without one
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "dstt_top.sdc: unknown mode $mode"
}

# Core and APB clocks
set clk_period [dict get {flow 909 func 909 shift 10000} $mode]
set pclk_period [dict get {flow 4000 func 4000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls in the sign-off modes
if {$mode eq "func"} {
  # Functional mode runs with the scan muxes on their data inputs
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode leaves the clock gates to their enables
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode runs with the scan muxes on their scan inputs
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode opens every clock gate through its test enable
  set_case_analysis 1 [get_ports test_mode]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Modem stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 410 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 410 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# 5G time bus
set_input_delay {*}$core -max 500 [get_ports t5g_time*]
set_input_delay {*}$core -min 0 [get_ports t5g_time*]

# MAC ports
set_input_delay {*}$core -max 365 [get_ports mac*_tready]
set_input_delay {*}$core -min 0 [get_ports mac*_tready]
set mac_outputs [get_ports {mac*_tdata* mac*_tkeep* mac*_tlast mac*_tvalid}]
set_output_delay {*}$core -max 365 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains: 0 to 4 on clk with 30% of its period, 5 on pclk with the APB budget
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -max 273 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -max 273 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_input_delay {*}$apb -max 1800 [get_ports {scan_in[5]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb -max 1800 [get_ports {scan_out[5]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[5]}]

# The scan outputs carry data only in shift mode, where the tester strobes them at
# 100 MHz. Outside it they follow the last flop of each chain, which is ordinary state,
# and chains 0 to 3 end in u_port5, 1.2 mm from their pins. Drop their setup checks in
# the functional and flow modes, and keep the hold checks.
if {$mode ne "shift"} {
  set_false_path -setup -to [get_ports scan_out*]
}

# Outside shift mode the scan links into each partition end on scan inputs of registers
# whose scan enable is held at 0, so their value never enters a register. The partition's
# constraints drop the same setup checks at its pins, and its scan capture simulation
# asserts the claim. Drop them here too, and keep the hold checks.
if {$mode ne "shift"} {
  set_false_path -setup -through [get_pins u_port*/scan_in*]
}

# Test controls, timed only where no mode holds them. They are static in functional
# operation and switch only between shift cycles at 100 MHz, so bound them by the shift
# period rather than by a core cycle, which no wire across the die meets.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# The core reset enters its two-flop synchronizer at any time: bound the wire to one clk
# period and drop the hold check, which has no meaning for an asynchronous input
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# The APB reset enters its two-flop synchronizer in pclk at any time: bound the wire to one
# pclk period and drop the hold check, which has no meaning for an asynchronous input
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# Every path between clk and pclk belongs to the APB bridge: the request, the acknowledge
# and the core reset state through two-flop synchronizers, and the held address, write
# data and read data, which stay stable while the handshake that carries them is high.
# Bound each to one clk period, so that the held words settle before the synchronized
# strobe samples them, and drop the hold checks between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
