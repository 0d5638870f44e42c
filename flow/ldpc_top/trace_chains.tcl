read_db $::env(ODB_FILE)
set block [ord::get_db_block]
# a core counts with the chain lengths that abstract.tcl traced in its database
set file [open $::env(CORE_ABSTRACT)/ldpc_core_scan.txt]
set core_lengths [read -nonewline $file]
close $file

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %10s %8s %-28s %s" chain "top flops" latches cores "first and last top flip-flop"]
set lengths {}
set failures {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set top_flops {}
  set latches 0
  set cores {}
  set total 0
  while {[$block findBTerm "scan_in\[$index\]"] ni [$net getBTerms]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend failures "chain $index is broken at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "ldpc_core"} {
      lappend cores [$inst getName]
      incr total [lindex $core_lengths $index]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend top_flops [$inst getName]
      incr total
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm GATE_N] ne "NULL"} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set cores [lreverse $cores]
  if {$cores ne {u_core0 u_core1 u_core2 u_core3}} {
    lappend failures "chain $index passes the cores as $cores"
  }
  lappend lengths $total
  puts $report [format "%-6d %10d %8d %-28s %s ... %s (%d in all)" $index [llength $top_flops] $latches \
    [join $cores ,] [lindex $top_flops end] [lindex $top_flops 0] $total]
}
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
puts $report [format "chains %d, %d to %d flip-flops, %.2f%% apart" [llength $lengths] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}]]
if {$spread > 0.02} {
  lappend failures "chains are more than 2% apart"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  error [join $failures "; "]
}
