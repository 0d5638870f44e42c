source $::env(PROJECT_ROOT)/flow/scripts/pin_helpers.tcl

# signal pins on the east edge, north to south in the order of the top's data
# flow, clk and rst_n at mid-height
set ordered [ports_matching {load_*}]
lappend ordered {*}[ports_matching {unload_*}]
lappend ordered {*}[ports_matching {cfg_*}]
lappend ordered {*}[ports_matching {stat_*}]
lappend ordered {*}[ports_matching {bist_*}]
lappend ordered {*}[ports_matching {scan_*}]
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk rst_n]
set ordered [lreverse $ordered]

set placed [llength $ordered]
set total [llength [ports_matching {*}]]
if {$placed != $total} {
  utl::error FLW 931 "$placed of $total signal ports are in the pin order"
}

set core [[ord::get_db_block] getCoreArea]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + 10.0}]
set top [expr {[ord::dbu_to_microns [$core yMax]] - 10.0}]
place_pins_along $ordered east Metal3 $bottom $top 0.42
