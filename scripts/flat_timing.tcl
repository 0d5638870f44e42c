set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set design ldpc_top
if {[info exists ::env(FLAT_DESIGN)]} {
  set design $::env(FLAT_DESIGN)
}
if {$mode ni {func shift capture bist}} {
  error "SIGNOFF_MODE must be func, shift, capture or bist, not $mode"
}
set lines [list "design $design" "corner $corner" "mode $mode"]

# Any warning of the readers stops the run, because OpenSTA only warns about
# an unknown cell, an unmatched SPEF net or a constraint that matches nothing.
proc quiet {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$code} {
    lappend problems $result
  }
  if {[llength $problems]} {
    error "$step: [join [lrange $problems 0 19] "\n"]"
  }
  return $text
}

# inputs, each read from an existing file
set netlists {}
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_SPEF)]
if {[info exists ::env(FLAT_CORE_NETLIST)]} {
  lappend netlists $::env(FLAT_CORE_NETLIST)
  lappend inputs $::env(FLAT_CORE_SPEF)
}
lappend netlists $::env(FLAT_TOP_NETLIST)
foreach file [concat $netlists $inputs] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# views of one corner, the memories as the netlists use them
source [file dirname [info script]]/../flow/scripts/kit_liberty.tcl
array set stdcell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists stdcell_views($corner)]} {
  error "FLAT_CORNER must be slow or fast, not $corner"
}
set memories {}
foreach netlist $netlists {
  set stream [open $netlist]
  lappend memories {*}[regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]
  close $stream
}
quiet liberty {
  read_liberty [kit_liberty $stdcell_views($corner)]
  foreach name [lsort -unique $memories] {
    read_liberty [kit_liberty ${name}_$sram_views($corner)]
  }
  if {[info exists ::env(FLAT_LIBERTY)]} {
    foreach file $::env(FLAT_LIBERTY) {
      read_liberty $file
    }
  }
}

quiet netlist {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes $design
}
foreach netlist $netlists {
  lappend lines "netlist $netlist"
}

# the cores, each with the same netlist and parasitics
# A top timed alone reads the core as a Liberty view (FLAT_LIBERTY), which has
# no parasitics of its own.
set cores {}
if {[info exists ::env(FLAT_CORE_NETLIST)]} {
  set cores [get_cells -quiet -filter "ref_name == ldpc_core" *]
}
if {[info exists ::env(FLAT_CORE_NETLIST)] && ![llength $cores]} {
  error "$design holds no instance of ldpc_core"
}

# The top's SPEF must be read before the cores', because read after them it
# cuts the cores' part off every net that crosses the boundary.
proc read_parasitics {cores} {
  quiet parasitics {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach core $cores {
      read_spef -path [get_full_name $core] $::env(FLAT_CORE_SPEF)
    }
  }
}
read_parasitics $cores
lappend lines "spef $design $::env(FLAT_TOP_SPEF)"
foreach core $cores {
  lappend lines "spef [get_full_name $core] $::env(FLAT_CORE_SPEF)"
}

# The parasitics are read again after the constraints, because a port load
# set after the parasitics is timed wrongly until the SPEF is read once more.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
quiet constraints {
  read_sdc $::env(FLAT_SDC)
}
set_propagated_clock [all_clocks]
read_parasitics $cores
lappend lines "sdc $::env(FLAT_SDC)"

# every driver with a load annotated
set annotation [quiet annotation {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listing partial]} {
  error "no annotation counts in: $annotation"
}
set unannotated {}
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
    lappend unannotated $name
  }
}
lappend lines "unannotated_drivers [llength $unannotated] of $count, partially $partial"
if {[llength $unannotated] || $partial > 0} {
  error "drivers without parasitics: [lrange $unannotated 0 19]; partially annotated: $partial"
}

# the clock script stops here, with the design loaded and constrained
if {[info exists flat_load_only]} {
  return
}

# registers, latches and memories of each level
set sequential {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]] {
  dict set sequential [get_full_name $cell] $cell
}
set top_cells {}
set core_cells {}
foreach core $cores {
  dict set core_cells [get_full_name $core] {}
}
dict for {name cell} $sequential {
  set owner [lindex [split $name /] 0]
  if {[dict exists $core_cells $owner]} {
    dict lappend core_cells $owner $cell
  } else {
    lappend top_cells $cell
  }
}
set all_core_cells [concat {*}[dict values $core_cells]]
lappend lines "top_sequential [llength $top_cells]"
dict for {core cells} $core_cells {
  lappend lines "core_sequential $core [llength $cells]"
}

# worst setup and hold path of a group
# Each call of find_timing_paths frees the path ends of the call before, so
# slack, ends and report are read at once.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
proc worst {arguments} {
  set found [dict create setup "" hold ""]
  foreach end [find_timing_paths -path_delay min_max {*}$arguments -group_path_count 1] {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {[dict get $found $check] eq "" || $slack < [dict get $found $check slack]} {
      sta::redirect_string_begin
      sta::report_path_ends [list $end]
      set text [sta::redirect_string_end]
      dict set found $check [dict create slack $slack text $text \
        start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# boundary paths, then all paths
set groups {}
if {[llength $cores]} {
  set core_outputs [get_pins -filter "direction == output" [lmap core $cores {string cat [get_full_name $core] /*}]]
  dict set groups top_to_core [list -from [concat $top_cells [all_inputs]] -to $all_core_cells]
  dict set groups core_to_top [list -from $all_core_cells -to [concat $top_cells [all_outputs]]]
  dict set groups core_to_core [list -from $all_core_cells -through $core_outputs -to $all_core_cells]
}
dict set groups all {}
set paths {}
dict for {group arguments} $groups {
  dict for {check path} [worst $arguments] {
    dict set paths "$check $group" $path
  }
}

set failures {}
foreach check {setup hold} {
  foreach group [dict keys $groups] {
    set path [dict get $paths "$check $group"]
    if {$path eq ""} {
      lappend lines "$check $group none"
      if {$group ne "core_to_core"} {
        lappend failures "$check $group has no path"
      }
      continue
    }
    set slack [dict get $path slack]
    lappend lines [format "%s %s %.3f %s %s" $check $group $slack [dict get $path start] [dict get $path end]]
    if {$slack < 0} {
      lappend failures [format "%s %s slack %.4f ns" $check $group $slack]
    }
  }
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]

# figures first, then the worst path of each group
set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines \n]
foreach check {setup hold} {
  foreach group [dict keys $groups] {
    set path [dict get $paths "$check $group"]
    if {$path ne ""} {
      puts $report "\n$check $group\n[dict get $path text]"
    }
  }
}
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
