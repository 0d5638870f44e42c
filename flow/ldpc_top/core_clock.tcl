# clock latency from the core's clk pin to its registers and memories, written
# as "min mean max" in ns
set corner $::env(ABSTRACT_CORNER)
set database $::env(ABSTRACT_SOURCE)
source [file dirname [info script]]/../scripts/kit_liberty.tcl
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty [kit_liberty sg13g2_stdcell_$cell_corner]
read_db $database
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $memories] {
  read_liberty [kit_liberty ${name}_$sram_corner]
}
set ::clock_tree_built 1
# latency from the pin itself, as the timing model counts it
proc set_driving_cell {args} {}
read_sdc $::env(CORE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(ABSTRACT_DIR)/ldpc_core_clock_$corner.txt w]
puts $file [format "%.3f %.3f %.3f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $file
