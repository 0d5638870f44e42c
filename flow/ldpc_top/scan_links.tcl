source [file dirname [info script]]/../scripts/kit_liberty.tcl

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ldpc_core"} {
    lappend memories [$master getName]
  }
}
read_liberty [kit_liberty sg13g2_stdcell_slow_1p08V_125C]
foreach name [lsort -unique $memories] {
  read_liberty [kit_liberty ${name}_slow_1p08V_125C]
}
read_liberty $::env(ABSTRACT_DIR)/ldpc_core_slow.lib
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/sdc/ldpc_top.sdc
read_spef $::env(SPEF_FILE)

# every link of the top's segments: the net into a scan input, a lockup
# latch, a link buffer or a core's scan_in pin, walked back from scan_out
set links {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set load ""
  while {[$block findBTerm "scan_in\[$index\]"] ni [$net getBTerms]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $index is broken at net [$net getName]"
    }
    if {$load ne ""} {
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$load getAvgXY] found load_x load_y
      set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
      lappend links [list $length $index [$net getName] \
        "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])" \
        "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "ldpc_core"} {
      set load [$inst findITerm "scan_in\[$index\]"]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      set load [$inst findITerm SCD]
    } elseif {[$inst findITerm GATE_N] ne "NULL"} {
      set load [$inst findITerm D]
    } else {
      set load [$inst findITerm A]
    }
    set net [$load getNet]
  }
}

# the longest, with the net's capacitance from the extraction
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-5s %9s %9s  %-50s %s" chain "length um" "cap fF" driver load]
foreach link [lrange [lsort -real -decreasing -index 0 $links] 0 9] {
  lassign $link length index net_name driver load
  sta::with_output_to_variable text [list report_net -digits 4 $net_name]
  if {![regexp {Total capacitance:\s*([0-9.]+)-?([0-9.]*)} $text -> low high]} {
    error "no capacitance for net $net_name"
  }
  set capacitance [expr {$high ne "" ? $high : $low}]
  puts $report [format "%-5d %9.1f %9.1f  %-50s %s" $index $length [expr {$capacitance * 1000}] $driver $load]
}
puts $report "[llength $links] links in the top's segments"
close $report
