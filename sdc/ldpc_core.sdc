# mode from sign-off, func in the flow
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
  error "ldpc_core.sdc: unknown mode $mode"
}

# clk
# A study of another grade sets CLK_PERIOD_NS (in sign-off as a mode variable)
# for func, capture and bist. Left unset, the period is release 1.3's.
set period 8.695
if {[info exists ::CLK_PERIOD_NS]} {
  set period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set period $::env(CLK_PERIOD_NS)
}
if {![string is double -strict $period] || $period <= 0} {
  error "ldpc_core.sdc: CLK_PERIOD_NS is not a period: $period"
}
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# test controls
# Sign-off holds scan_en in each mode. The flow leaves it free, so that it
# repairs hold on the shift paths as well as the functional ones. scan_mode
# reads nothing inside the core, whose reset comes from the top's
# synchronizer, so it needs no case analysis here.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set shift_enable [dict get {func 0 shift 1 capture 0 bist 0} $mode]
  set_case_analysis $shift_enable [get_ports scan_en]
}

# derates and electrical limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]
# data slew, slow corner, the same at the top
set_max_transition 0.75 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top to core and core to top, both ends registered
set core_inputs [get_ports {rst_n load_* cfg_* bist_run bist_select[*]}]
set core_outputs [get_ports {unload_* stat_* bist_done[*] bist_fail[*]}]
set_input_delay {*}$outside -max 5.2 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 5.2 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan, a quarter of the period
set scan_budget [expr {0.25 * $period}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
