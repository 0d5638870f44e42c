source [file dirname [info script]]/../scripts/kit_liberty.tcl
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set report [open $::env(REPORT_FILE) w]

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Arrivals above the limit are left out, because the TAP's falling-edge
# registers see the rise half a period later.
proc arrivals {pins {limit 1e9}} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time < $limit} {
      lappend times $time
    }
  }
  return $times
}

read_db $::env(ODB_FILE)
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ldpc_core"} {
    lappend memories [$master getName]
  }
}

set corner $::env(TIMING_CORNER)
read_liberty [kit_liberty sg13g2_stdcell_[dict get $cell_corners $corner]]
foreach name [lsort -unique $memories] {
  read_liberty [kit_liberty ${name}_[dict get $sram_corners $corner]]
}
read_liberty $::env(ABSTRACT_DIR)/ldpc_core_$corner.lib
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/sdc/ldpc_top.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# the flat figures add the core's internal range to the arrival at its clk pin
set file [open $::env(ABSTRACT_DIR)/ldpc_core_clock_$corner.txt]
lassign [read -nonewline $file] core_min core_mean core_max
close $file

set core_pins [get_pins u_core*/clk]
set top_registers {}
set top_memories {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "ldpc_core"} {
    continue
  } elseif {$master in $memories} {
    lappend top_memories $pin
  } else {
    lappend top_registers $pin
  }
}
set pin_times [arrivals $core_pins]
lassign [summary $pin_times] pin_min pin_mean pin_max
set flat_min [expr {$pin_min + $core_min}]
set flat_max [expr {$pin_max + $core_max}]
set groups [list "core clk pins" $pin_times \
  "core sinks (flat)" [list $flat_min [expr {$pin_mean + $core_mean}] $flat_max] \
  "top registers" [arrivals $top_registers] \
  "top memories" [arrivals $top_memories] \
  "ring_clk registers" [arrivals [all_registers -clock ring_clk -clock_pins]] \
  "tck registers" [arrivals [all_registers -clock tck -clock_pins] 50.0]]
foreach {name times} $groups {
  puts $report [format "%-6s %-28s %8.3f %8.3f %8.3f %8.3f" $corner $name {*}[summary $times]]
}
set all_min [tcl::mathfunc::min $flat_min {*}[arrivals $top_registers] {*}[arrivals $top_memories]]
set all_max [tcl::mathfunc::max $flat_max {*}[arrivals $top_registers] {*}[arrivals $top_memories]]
puts $report [format "%-6s %-28s %8.3f %8s %8.3f %8.3f" $corner "clk, flat" $all_min "" $all_max [expr {$all_max - $all_min}]]
foreach pin $core_pins {
  puts $report [format "%-6s %-28s %8.3f" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
