# Hold in shift, where the tester drives clk and ring_clk in phase and the
# paths between them are timed as ordinary paths. The flow's mode bounds them
# as crossings and leaves them out of hold repair, and the two trees share no
# common path, so the derates alone cost about 0.45 ns there. The crossing
# exceptions are taken out, the constraints are read in shift for one hold
# repair, and the flow's mode is then restored.
foreach {launch capture} {clk ring_clk ring_clk clk} {
  unset_path_exceptions -from [get_clocks $launch] -to [get_clocks $capture]
  unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
set ::SIGNOFF_MODE shift
source $::env(LEVEL_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(LEVEL_SDC_FILE)
