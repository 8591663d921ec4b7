# Sistrum-CNP constraints

# Select the mode from MODE (a Tcl or an environment variable): func, shift and capture are
# the sign-off modes; flow is func with test_mode and scan_en left free, so that the flow
# repairs hold on the scan and test clock paths of every mode in one pass.
if {[info exists ::MODE]} {
  set cnp_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set cnp_mode $::env(MODE)
} else {
  set cnp_mode func
}
if {$cnp_mode ni {func flow shift capture}} {
  error "cnp.sdc: unknown MODE '$cnp_mode'"
}
set cnp_test_mode [expr {$cnp_mode in {shift capture}}]

# core clock
# A speed grade sets its period in CNP_PERIOD_NS; the release runs at 7.5 ns. The reset and
# crossing bounds and the scan port budget follow it.
if {[info exists ::env(CNP_PERIOD_NS)]} {
  set func_period $::env(CNP_PERIOD_NS)
} else {
  set func_period 7.5
}
if {![string is double -strict $func_period] || $func_period <= 0} {
  error "cnp.sdc: CNP_PERIOD_NS '$func_period' is not a period in ns"
}
if {$cnp_test_mode} {
  set core_period 50.0
} else {
  set core_period $func_period
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
# In shift and capture the test clock mux passes clk to the ring domain, so ring_clk
# times nothing there and is left out.
if {!$cnp_test_mode} {
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.267 [get_clocks ring_clk]
}

# test pins
switch $cnp_mode {
  func {
    # Hold the scan enable and the test mode low, as the interface requires in operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Hold scan shift: every clock gate open, scan muxes on the chains, ring domain on clk.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Hold scan capture: functional paths, with the ring domain on clk through the test
    # clock mux and the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ring_out[*]}]

# macro read data
# The macro's Liberty writes the A_DOUT load limit in farads (6.4e-14 pF), which no net meets.
# Hold those pins to the 64 fF that its tables reach instead.
set_max_capacitance 0.064 [get_pins {u_lane*.u_bank*_*.u_macro/A_DOUT[*]}]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
if {$cnp_test_mode} {
  set ring_clock $core_clock
} else {
  set ring_clock [at_mean_arrival ring_clk]
}

# west edge
set adc_ports [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}$core_clock -max 3.0 $adc_ports
set_input_delay {*}$core_clock -min 0.0 $adc_ports

# east edge
set dac_ports [get_ports {dac_carrier[*] dac_nuller[*] dac_strobe}]
set_output_delay {*}$core_clock -max 3.4 $dac_ports
set_output_delay {*}$core_clock -min 0.0 $dac_ports

set stream_inputs [get_ports m_axis_tready]
set_input_delay {*}$core_clock -max 3.75 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max 3.75 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# south edge, ring
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out[*]}]
if {$cnp_mode eq "flow"} {
  # With test_mode free, clk also reaches the ring registers through the test clock mux.
  # Their ports are budgeted on ring_clk, and a port path on clk exists only in test mode,
  # where shift and capture time it against clk at 50 ns; leave it out of the flow.
  set_false_path -from [get_ports {ring_in[*]}] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to [get_ports {ring_out[*]}]
}

# south edge, scan
# Give the tester a fifth of the core period at each scan port (10 ns in shift), so that the
# last flip-flop of a chain also meets its output in func.
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# resets
# Both resets are asserted asynchronously and released through synchronizers (bypassed to
# the pin in test mode). Bound their paths to one core period and leave out hold, which
# the synchronizers make irrelevant.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $func_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through a two-stage synchronizer, is
# held stable by the request and acknowledge pair, or is the core's CONTROL register, which
# holds still while the toggle that announces it crosses. Bound each to one core period,
# the faster clock's, without clock latency, and leave out hold.
if {!$cnp_test_mode} {
  set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
