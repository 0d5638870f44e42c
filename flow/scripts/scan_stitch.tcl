set chain_count $::env(SCAN_CHAINS)
set last_exclude {*first_stage*}
if {[info exists ::env(SCAN_LAST_EXCLUDE)]} {
  set last_exclude $::env(SCAN_LAST_EXCLUDE)
}
set scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

# a port buffer goes inside the core beside its pin, for legalization to settle
proc place_beside_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] placed x y
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a reset pin tied high, or none, is no reset
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SCD]
  if {$scan_in_pin eq "NULL" || [$scan_in_pin getNet] ne "NULL"} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "only $flop_count unstitched scan flip-flops for $chain_count chains"
}

# chains in the order of their scan_in pins, bottom to top
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 912 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  lassign [$scan_in getFirstPinLocation] pin_placed pin_x pin_y
  lappend chains [list $index $pin_y]
}
set chains [lsort -integer -index 1 $chains]

# Each chain ends on the flop with a reset nearest its scan_out pin, never on
# a synchronizer's first stage, so that scan_out is known after reset. Most
# datapath flops have no reset, and a band may hold none that does.
set last_flops {}
foreach chain $chains {
  set index [lindex $chain 0]
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] pin_placed pin_x pin_y
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    lassign [lindex $flops $position] inst x y
    if {![has_reset $inst]} {
      continue
    }
    set matched 0
    foreach pattern $last_exclude {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {$matched} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 916 "no flop with a reset is left to end scan chain $index"
  }
  dict set last_flops $index [lindex $flops $best]
  set flops [lreplace $flops $best $best]
}
set flop_count [llength $flops]

# One horizontal band of equal count for each chain, walked west along its
# upper half and back east along its lower half, so that both ends of the
# chain lie at the east edge, where the scan pins are.
set flops [lsort -integer -index 2 $flops]
set start 0
foreach chain $chains {
  set index [lindex $chain 0]
  set order [lsearch -exact $chains $chain]
  set end [expr {($order + 1) * $flop_count / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # west along the upper half, east along the lower half
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set path [concat $upper $lower]

  lappend path [dict get $last_flops $index]

  # scan_in through a port buffer to the first flop, each Q to the next SCD
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    utl::error FLW 914 "scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_beside_pin $buffer $scan_in
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm X] connect $net
  foreach entry $path {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]_q"]
      $q connect $net
    }
  }

  # A lockup latch on the last flop's clock ends the chain, because the chain
  # leaves this clock tree at the block's edge.
  set last_flop [lindex $path end 0]
  lassign [$last_flop getLocation] x y
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$index"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "scan_lockup_reset_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net

  # The latch replaces the RTL's constant on scan_out. A port buffer that
  # placement put in front of the pin stays, or else one is added, and the tie
  # cell goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set tail_net $port_net
  set port_buffer ""
  while {1} {
    set driver ""
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set port_buffer [$driver getInst]
    set tail_net [[$port_buffer findITerm A] getNet]
  }
  if {$driver ne ""} {
    if {[llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] > 2} {
      utl::error FLW 915 "the constant on scan_out\[$index\] also drives other pins"
    }
    set tie_cell [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie_cell
  }
  if {$port_buffer eq ""} {
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    place_beside_pin $port_buffer $scan_out
    [$port_buffer findITerm X] connect $port_net
    set tail_net [odb::dbNet_create $block "scan_chain_${index}_out"]
    [$port_buffer findITerm A] connect $tail_net
  }
  [$latch findITerm Q] connect $tail_net
  utl::info FLW 913 "scan chain $index: [llength $path] flip-flops, ends at [$last_flop getName]"
}

# supplies of the latches and ties
global_connect
