# Port partition timing (ps, fF)

# Pick the mode: func and shift come from sign-off, and the layout flow runs without one
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "dstt_port.sdc: unknown mode $mode"
}

# Core clock
set period [dict get {flow 909 func 909 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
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

# Derate the macros twice as much, because they have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load every port
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets from the flat timing of both levels across the six contexts (the rebudget of
# the flat timing record, applied once): the north pins take 500 ps of the period in both
# directions, the MAC ready input 490 ps and the other egress outputs 560 ps. The first
# budget, before it, was 273 ps north and 400 ps south.
set north 500
set tready_late 490
set tready_early -18
set south_out 560

# Ingress bus, time bus, register bus and core reset (north)
set north_inputs [get_ports {ing_* t5g_time* cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -max $north $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max $north $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Egress stream (south). The ready input may arrive up to 18 ps ahead of the mean clock,
# since the top's port buffers are shorter than the partition's clock tree at FF.
set_input_delay {*}$outside -max $tready_late [get_ports m_axis_tready]
set_input_delay {*}$outside -min $tready_early [get_ports m_axis_tready]
set south_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $south_out $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan chains (north), which carry data only in shift mode, where 30% of the tester's
# period covers the longest link, from the last partition to the top's west pins
set scan_budget [dict get {flow 500 func 500 shift 3000} $mode]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Outside shift mode the scan pins join only scan inputs of registers whose scan enable is
# held at 0, and the last register of each chain, which is ordinary state. Their setup in a
# core cycle is then never used. Drop it there and keep the hold checks; the scan shift
# simulation asserts that the chains' inputs do not reach any register with scan_en at 0.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Test controls, timed only where no mode holds them
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $north [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
