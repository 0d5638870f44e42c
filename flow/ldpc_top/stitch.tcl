# The RTL already joins chain i of u_core0 to u_core3 in series, and the top's
# segments are sized so that the ten full chains come out equal.
set db [ord::get_db]
set block [ord::get_db_block]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set chain_count 10
set scan_exclude $::env(SCAN_EXCLUDE)
set first_stage_pattern {*first_stage*}

set file [open $::env(CORE_ABSTRACT)/ldpc_core_scan.txt]
set core_lengths [read -nonewline $file]
close $file
if {[llength $core_lengths] != $chain_count} {
  utl::error FLW 921 "the core has [llength $core_lengths] scan chains, not $chain_count"
}
set core_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ldpc_core]]

# clock port of a sequential pin, through buffers and clock gates
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# top scan flip-flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] ne "NULL"} {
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
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    utl::error FLW 922 "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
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

# Each chain ends on the clk flip-flop with a reset nearest its scan_out pin,
# so that the port is driven from the top's tree and is known after
# reset. Synchronizer stages are passed over, because their outputs are
# resets and crossings.
set last_flops {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] placed pin_x pin_y
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    lassign [lindex $flops $position] inst x y clock
    if {$clock ne "clk" || [string match {*_stage*} [$inst getName]] || ![has_reset $inst]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  lappend last_flops [lindex $flops $best 0]
  set flops [lreplace $flops $best $best]
}

# segment lengths, equal full chains within one flip-flop
set total [llength $flops]
foreach length $core_lengths {
  incr total [expr {$core_count * $length + 1}]
}
set segment_lengths {}
set remainder [expr {$total % $chain_count}]
for {set index 0} {$index < $chain_count} {incr index} {
  set target [expr {$total / $chain_count + ($index < $remainder)}]
  lappend segment_lengths [expr {$target - $core_count * [lindex $core_lengths $index] - 1}]
}

# Chains are ordered by their scan_in pins from west to east. Each takes a
# column of the clk flip-flops, walked north along its west half and back
# south along its east half, and then an equal share of the ring_clk
# flip-flops, which lie at the south end near the cores' scan pins. A chain
# thus changes clock once, and scan_in feeds a clk flip-flop, whose budget the
# port carries.
set order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] placed pin_x pin_y
  lappend order [list $index $pin_x]
}
set order [lsort -integer -index 1 $order]
set ring_flops [lsort -integer -index 1 [lsearch -all -inline -index 3 $flops ring_clk]]
set clk_flops [lsort -integer -index 1 [lsearch -all -inline -index 3 $flops clk]]
set ring_start 0
set clk_start 0
set latch_count 0
foreach entry $order {
  set index [lindex $entry 0]
  set rank [lsearch -exact $order $entry]
  set ring_end [expr {($rank + 1) * [llength $ring_flops] / $chain_count}]
  set ring_group [lsort -integer -index 2 [lrange $ring_flops $ring_start [expr {$ring_end - 1}]]]
  set ring_start $ring_end
  set clk_end [expr {$clk_start + [lindex $segment_lengths $index] - [llength $ring_group]}]
  set column [lrange $clk_flops $clk_start [expr {$clk_end - 1}]]
  set clk_start $clk_end
  set half [expr {[llength $column] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]

  # A synchronizer's first stage never ends a group, since a lockup latch
  # and another tree follow it.
  set path {}
  foreach group [list [concat $north $south] $ring_group] {
    set last [expr {[llength $group] - 1}]
    set swap $last
    while {$swap >= 0 && [string match $first_stage_pattern [[lindex $group $swap 0] getName]]} {
      incr swap -1
    }
    if {$swap < 0 && $last >= 0} {
      utl::error FLW 923 "chain $index: a group holds only synchronizer first stages"
    }
    if {$swap >= 0 && $swap != $last} {
      set moved [lindex $group $swap]
      set group [lreplace $group $swap $swap [lindex $group $last]]
      set group [lreplace $group $last $last $moved]
    }
    set path [concat $path $group]
  }

  # the port buffer of scan_in[i] now feeds the segment, not u_core0
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [[lindex [[$scan_in getNet] getITerms] 0] getInst]
  set net [[$in_buffer findITerm X] getNet]
  set core_in [[$block findInst u_core0] findITerm "scan_in\[$index\]"]
  if {[$core_in getNet] ne $net} {
    utl::error FLW 924 "scan_in\[$index\] does not reach u_core0 through one buffer"
  }
  $core_in disconnect

  # flip-flops in order, with a lockup latch at every change of clock and at
  # the end, each on the clock of the flip-flop before it
  set count 0
  foreach flop_entry [concat $path [list end]] {
    if {$flop_entry eq "end"} {
      set clock ""
    } else {
      set clock [lindex $flop_entry 3]
    }
    if {$count > 0 && $clock ne $previous_clock} {
      lassign [$previous getLocation] x y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_top_${index}_$latch_count"]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_top_tie_${index}_$latch_count"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "scan_lockup_top_reset_${index}_$latch_count"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [odb::dbNet_create $block "scan_top_${index}_lockup_$latch_count"]
      [$latch findITerm Q] connect $net
      incr latch_count
    }
    if {$flop_entry eq "end"} {
      break
    }
    set previous [lindex $flop_entry 0]
    set previous_clock $clock
    [$previous findITerm SCD] connect $net
    set q [$previous findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_top_${index}_[$previous getName]_q"]
      $q connect $net
    }
    incr count
  }
  $core_in connect $net

  # u_core3's chain ends on the last flip-flop, whose Q takes over the loads
  # of the core's scan_out net (the port buffer)
  set last_flop [lindex $last_flops $index]
  set core_out [[$block findInst u_core3] findITerm "scan_out\[$index\]"]
  set core_net [$core_out getNet]
  set q_net [[$last_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "scan_top_${index}_out"]
    [$last_flop findITerm Q] connect $q_net
  }
  foreach iterm [$core_net getITerms] {
    if {$iterm ne $core_out} {
      $iterm disconnect
      $iterm connect $q_net
    }
  }
  foreach bterm [$core_net getBTerms] {
    $bterm disconnect
    $bterm connect $q_net
  }
  [$last_flop findITerm SCD] connect $core_net

  set length [expr {$count + $core_count * [lindex $core_lengths $index] + 1}]
  utl::info FLW 925 "scan chain $index: $count top flip-flops, $length in all, ends at [$last_flop getName]"
}
utl::info FLW 926 "$latch_count lockup latches in the top's segments"

# supplies of the latches and ties
global_connect
