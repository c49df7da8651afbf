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

# First budget, before the rebudget from flat timing: the top side takes 30% of the
# period on the north pins, and 400 ps on the south pins (the MAC budget of 365 ps
# plus the top's port buffer and wire)
set north 273
set south 400

# Ingress bus, time bus, register bus and core reset (north)
set north_inputs [get_ports {ing_* t5g_time* cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -max $north $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max $north $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Egress stream (south)
set_input_delay {*}$outside -max $south [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set south_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $south $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan chains (north)
set_input_delay {*}$outside -max $north [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $north [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test controls, timed only where no mode holds them
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $north [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
