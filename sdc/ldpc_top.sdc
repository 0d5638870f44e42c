# mode from sign-off, or flow, which leaves scan_mode and scan_en free so that
# repair also covers the test paths
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# clocks
# A study of another grade sets CLK_PERIOD_NS (in sign-off as a mode variable)
# for clk outside shift. Left unset, the period is release 1.3's.
set clk_period 8.695
if {[info exists ::CLK_PERIOD_NS]} {
  set clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
  error "ldpc_top.sdc: CLK_PERIOD_NS is not a period: $clk_period"
}
set ring_period 50.0
if {$mode eq "shift"} {
  set clk_period 40.0
  set ring_period 40.0
}
set tck_period 100.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# data slew, slow corner, the same in the core
set_max_transition 0.75 [current_design]

# test controls
switch $mode {
  func -
  bist {
    # functional and memory test modes run with scan off
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift: resets bypassed, every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # at-speed capture: resets bypassed, functional data path
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# port electrical environment
set fast_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 $fast_outputs

source /opt/signoff/sdc.tcl

# input stream from the adjacent demapper
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max 3.5 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# output stream to the distant deframer
set_input_delay {*}$clk_outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 3.9 $fast_outputs
set_output_delay {*}$clk_outside -min 0.0 $fast_outputs

# tester scan channels
set scan_budget [expr {0.25 * $clk_period}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_mark}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_mark}]
set_input_delay {*}$ring_outside -max 25.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 25.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# test access port
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 50.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max 50.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports {tdo tdo_en}]

# asynchronous resets
set reset_bounds [list rst_n $clk_period ring_rst_n $ring_period trst_n $tck_period]
foreach {reset bound} $reset_bounds {
  # Each reset is asserted asynchronously and released through a synchronizer
  # of its own domain, or straight to the registers with scan_mode set. Its
  # release is bounded to one period of that clock, and hold does not apply.
  set_max_delay $bound -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# clock domain crossings
set crossings [list tck clk $clk_period clk tck $clk_period \
                    tck ring_clk $ring_period ring_clk tck $ring_period]
if {$mode ne "shift"} {
  lappend crossings ring_clk clk $clk_period clk ring_clk $clk_period
}
foreach {launch capture bound} $crossings {
  # Paths between unrelated clocks end on a sync_2ff first stage, or on a
  # register that such a synchronizer qualifies. Each is bounded to the faster
  # clock's period instead of an edge pair, and hold does not apply.
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
