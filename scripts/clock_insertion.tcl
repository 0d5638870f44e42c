set corner $::env(CORNER)
set clock_name clk
if {[info exists ::env(CLOCK_NAME)]} {
  set clock_name $::env(CLOCK_NAME)
}
set insertion_limit 5.1
set skew_limit 0.8
set hold_share_limit 0.10

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file dirname [info script]]/../flow/scripts/kit_liberty.tcl

# views of one corner
array set stdcell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists stdcell_views($corner)]} {
  error "CORNER must be slow or fast, not $corner"
}
read_liberty [kit_liberty $stdcell_views($corner)]
set memory_masters {}
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend memory_masters [$master getName]
    } else {
      lappend block_masters [$master getName]
    }
  }
}
foreach name [lsort -unique $memory_masters] {
  read_liberty [kit_liberty ${name}_$sram_views($corner)]
}

# A hardened block is timed from its abstract, and its internal latency is
# added at its clock pin from the report that this script wrote on the block
# at the same corner.
if {[info exists ::env(BLOCK_LIBERTY)]} {
  foreach liberty $::env(BLOCK_LIBERTY) {
    read_liberty $liberty
  }
}
array set block_latency {}
if {[info exists ::env(BLOCK_REPORTS)]} {
  foreach entry $::env(BLOCK_REPORTS) {
    lassign [split $entry =] master report
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp {insertion_min (\S+)} $text -> low] || ![regexp {insertion_max (\S+)} $text -> high]} {
      error "$report holds no insertion figures"
    }
    set block_latency($master) [list $low $high]
  }
}
foreach name [lsort -unique $block_masters] {
  if {![info exists block_latency($name)]} {
    error "block $name has no latency report (BLOCK_REPORTS)"
  }
}

# propagated clock, with the derates removed so that each figure is the nominal delay
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# register clock pins, then the memories' and blocks' clock pins
set clock [get_clocks $clock_name]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
set register_count [dict size $sinks]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $memory_masters $master] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" memory
      }
    }
  } elseif {[info exists block_latency($master)]} {
    dict set sinks "[$inst getName]/$clock_name" block
  }
}

set low ""
set high ""
set low_pin ""
set high_pin ""
set missing 0
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    puts "no clock arrival at $name"
    incr missing
    continue
  }
  set early $arrival
  set late $arrival
  if {$kind eq "block"} {
    set master [[[$block findInst [file dirname $name]] getMaster] getName]
    lassign $block_latency($master) inside_low inside_high
    set early [expr {$arrival + $inside_low}]
    set late [expr {$arrival + $inside_high}]
  }
  if {$low eq "" || $early < $low} {
    set low $early
    set low_pin $name
  }
  if {$high eq "" || $late > $high} {
    set high $late
    set high_pin $name
  }
}
if {$missing > 0 || $low eq ""} {
  error "$missing clock sinks have no arrival"
}

# hold buffers, the repair's "hold" instances, also inside the hierarchy that
# synthesis kept (u_chk_lo/hold123)
set hold_area 0
set hold_count 0
set cell_area 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
set skew [expr {$high - $low}]

set lines [list "database $::env(ODB_FILE)" "corner $corner" "clock $clock_name"]
lappend lines "sinks [dict size $sinks] ($register_count register clock pins)"
lappend lines [format "insertion_min %.3f %s" $low $low_pin]
lappend lines [format "insertion_max %.3f %s" $high $high_pin]
lappend lines [format "skew %.3f" $skew]
lappend lines [format "hold_buffers %d %.1f" $hold_count $hold_area]
lappend lines [format "cell_area %.1f" $cell_area]
lappend lines [format "hold_share %.4f" $hold_share]
set failures {}
if {$high > $insertion_limit} {
  lappend failures [format "insertion %.3f ns is above %.1f ns" $high $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns is above %.1f ns" $skew $skew_limit]
}
if {$hold_share >= $hold_share_limit} {
  lappend failures [format "hold buffers are %.1f%% of the cell area" [expr {100 * $hold_share}]]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "CLOCKS FAIL" : "CLOCKS PASS"}]

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
