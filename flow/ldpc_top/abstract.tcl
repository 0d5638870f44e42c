# One corner per session, because with several corners loaded the fast model
# would take the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set database $::env(ABSTRACT_SOURCE)
set output $::env(ABSTRACT_DIR)
source [file dirname [info script]]/../scripts/kit_liberty.tcl
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty [kit_liberty sg13g2_stdcell_$cell_corner]
read_db $database
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
foreach name [lsort -unique $memories] {
  read_liberty [kit_liberty ${name}_$sram_corner]
}

# stage from the ORFS result name: 2 floorplan, 3 placement, 4 clock tree,
# 5 routing, 6 final with its extracted parasitics
set stage [string index [file tail $database] 0]
set parasitics [file rootname $database].spef
if {$stage >= 4} {
  set ::clock_tree_built 1
}
# Driving cells are left out, because the model's tables cover the input slew
# and the one on clk would add its delay to every arc, so that the top would
# read hold from the core as better than flat timing does.
proc set_driving_cell {args} {}
read_sdc $::env(CORE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$stage >= 6 && [file exists $parasitics]} {
  read_spef $parasitics
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldpc_core_$corner -cell_name ldpc_core $output/ldpc_core_$corner.lib

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $output/ldpc_core.lef
}

# scan chain lengths for the top's segments, traced back from each scan_out
# port to its scan_in port
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) eq "1"} {
  set lengths {}
  for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    while {[$block findBTerm "scan_in\[$index\]"] ni [$net getBTerms]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan chain $index is broken at net [$net getName]"
      }
      set inst [$driver getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
        set net [[$inst findITerm SCD] getNet]
      } elseif {[$inst findITerm D] ne "NULL"} {
        set net [[$inst findITerm D] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    lappend lengths $flops
  }
  set file [open $output/ldpc_core_scan.txt w]
  puts $file $lengths
  close $file
}
