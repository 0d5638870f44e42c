read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file dirname [info script]]/kit_liberty.tcl
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}

define_corners slow fast
read_liberty -corner slow [kit_liberty sg13g2_stdcell_slow_1p08V_125C]
read_liberty -corner fast [kit_liberty sg13g2_stdcell_fast_1p32V_m40C]
foreach name [lsort -unique $macro_names] {
  read_liberty -corner slow [kit_liberty ${name}_slow_1p08V_125C]
  read_liberty -corner fast [kit_liberty ${name}_fast_1p32V_m55C]
}

# propagated clocks and port reference pins once the tree exists
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORT_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  report_clock_skew
  report_clock_latency
}
sta::redirect_file_end
