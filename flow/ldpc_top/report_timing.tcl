read_db $::env(ODB_FILE)
source [file dirname [info script]]/../scripts/kit_liberty.tcl
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "ldpc_core"} {
    lappend memories $master
  }
}

define_corners slow fast
read_liberty -corner slow [kit_liberty sg13g2_stdcell_slow_1p08V_125C]
read_liberty -corner fast [kit_liberty sg13g2_stdcell_fast_1p32V_m40C]
foreach name [lsort -unique $memories] {
  read_liberty -corner slow [kit_liberty ${name}_slow_1p08V_125C]
  read_liberty -corner fast [kit_liberty ${name}_fast_1p32V_m55C]
}
read_liberty -corner slow $::env(ABSTRACT_DIR)/ldpc_core_slow.lib
read_liberty -corner fast $::env(ABSTRACT_DIR)/ldpc_core_fast.lib

set ::SIGNOFF_MODE $::env(TIMING_MODE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/sdc/ldpc_top.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

sta::redirect_file_begin $::env(REPORT_FILE)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
