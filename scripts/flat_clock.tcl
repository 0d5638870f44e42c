set insertion_limit 5.1
set skew_limit 0.8
set hold_share_limit 0.10

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# nominal delays, as in the clock check of each level
unset_timing_derate

# The latency of a sink is the earlier of its rise and fall arrivals, so that
# a register behind an inverted branch is counted from the edge that reaches
# it first rather than half a period late.
proc latency {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# register clock pins of each clock, and the memories' clock pins on clk
set sinks {}
foreach clock {clk ring_clk tck} {
  if {[get_clocks -quiet $clock] eq ""} {
    continue
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set sinks $clock [get_full_name $pin] register
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
      dict set sinks clk [get_full_name $pin] memory
    }
  }
}

set failures {}
dict for {clock pins} $sinks {
  set low ""
  set high ""
  set missing {}
  set register_count 0
  dict for {name kind} $pins {
    if {$kind eq "register"} {
      incr register_count
    }
    set time [latency [get_pins $name]]
    if {$time eq ""} {
      lappend missing $name
      continue
    }
    if {$low eq "" || $time < $low} {
      set low $time
      set low_pin $name
    }
    if {$high eq "" || $time > $high} {
      set high $time
      set high_pin $name
    }
  }
  lappend lines "$clock sinks [dict size $pins] ($register_count register clock pins)"
  if {[llength $missing]} {
    lappend lines "$clock no_arrival [llength $missing] [lrange $missing 0 9]"
    lappend failures "$clock has no arrival at [llength $missing] sinks"
    continue
  }
  set skew [expr {$high - $low}]
  lappend lines [format "%s insertion_min %.3f %s" $clock $low $low_pin]
  lappend lines [format "%s insertion_max %.3f %s" $clock $high $high_pin]
  lappend lines [format "%s skew %.3f" $clock $skew]
  if {$clock eq "clk" && $high > $insertion_limit} {
    lappend failures [format "clk insertion %.3f ns is above %.1f ns" $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns is above %.1f ns" $clock $skew $skew_limit]
  }
}
foreach clock {clk ring_clk tck} {
  if {![dict exists $sinks $clock]} {
    lappend failures "$clock reaches no register"
  }
}

# hold buffers against the standard cells of their level, as in the clock
# check of each level
set hold_area [dict create $design 0.0]
set cell_area [dict create $design 0.0]
set hold_count [dict create $design 0]
foreach core $cores {
  foreach table {hold_area cell_area hold_count} {
    dict set $table [get_full_name $core] 0
  }
}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [string match RM_IHPSG13_* $master]
      || [regexp {^sg13g2_(fill|decap)_} $master]} {
    continue
  }
  set name [get_full_name $cell]
  set level [lindex [split $name /] 0]
  if {![dict exists $cell_area $level]} {
    set level $design
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  dict set cell_area $level [expr {[dict get $cell_area $level] + $area}]
  if {[regexp {(^|/)hold\d+$} $name]} {
    dict set hold_area $level [expr {[dict get $hold_area $level] + $area}]
    dict incr hold_count $level
  }
}
dict for {level area} $cell_area {
  set share [expr {[dict get $hold_area $level] / $area}]
  lappend lines [format "hold_buffers %s %d %.1f of %.1f %.4f" $level [dict get $hold_count $level] \
    [dict get $hold_area $level] $area $share]
  if {$share >= $hold_share_limit} {
    lappend failures [format "hold buffers are %.1f%% of the cell area of %s" [expr {100 * $share}] $level]
  }
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FLAT CLOCK FAIL" : "FLAT CLOCK PASS"}]

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
