# Bad input of flat-bad-input: the constraints of the top, with the clock
# buffers and clock nets of u_core0 made twice as slow, so that its registers
# are clocked late by most of the core's own latency (about 1 ns at the fast
# corner).
source sdc/ldpc_top.sdc
set core_clock_buffers [get_cells u_core0/clkbuf_*]
set core_clock_nets [get_nets u_core0/clknet_*]
set_timing_derate -early 2.0 -cell_delay $core_clock_buffers
set_timing_derate -late 2.0 -cell_delay $core_clock_buffers
set_timing_derate -early 2.0 -net_delay $core_clock_nets
set_timing_derate -late 2.0 -net_delay $core_clock_nets
