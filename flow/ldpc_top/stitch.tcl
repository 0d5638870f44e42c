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
# column of the spine's clk flip-flops, walked north along its west half and
# back south along its east half, and then an equal share of the ring_clk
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

# spine between the west and east cores
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set spine_x1 [$core_box xMin]
set spine_x2 [$core_box xMax]
set middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_core"} continue
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < 2 * $middle} {
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  } else {
    set spine_x2 [expr {min($spine_x2, [$box xMin])}]
  }
}

# Flip-flops outside the spine (the output slice in the east margin) form
# groups of neighbours within 200 um. Each group is one run of the chain
# nearest to it, the first for the west and the last for the east, so that
# only the links into and out of the group are long.
set spine_flops {}
set outside {}
foreach entry [lsearch -all -inline -index 3 $flops clk] {
  set x [lindex $entry 1]
  if {$x < $spine_x1 || $x > $spine_x2} {
    lappend outside $entry
  } else {
    lappend spine_flops $entry
  }
}
set clk_flops [lsort -integer -index 1 $spine_flops]
set far_groups {}
foreach entry [lsort -integer -index 2 $outside] {
  lassign $entry inst x y
  set joined -1
  for {set group 0} {$group < [llength $far_groups]} {incr group} {
    foreach member [lindex $far_groups $group] {
      if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) < 200 * $dbu} {
        set joined $group
        break
      }
    }
    if {$joined >= 0} break
  }
  if {$joined < 0} {
    lappend far_groups [list $entry]
  } else {
    lset far_groups $joined [concat [lindex $far_groups $joined] [list $entry]]
  }
}
set chain_groups {}
foreach group $far_groups {
  set rank [expr {[lindex $group 0 1] < $spine_x1 ? 0 : $chain_count - 1}]
  dict lappend chain_groups $rank $group
  utl::info FLW 927 [format "scan: %d flip-flops outside the spine at x %.0f um, y %.0f to %.0f um, on chain %d" \
    [llength $group] [expr {double([lindex $group 0 1]) / $dbu}] [expr {double([lindex $group 0 2]) / $dbu}] \
    [expr {double([lindex $group end 2]) / $dbu}] [lindex $order $rank 0]]
}

# A link over 300 um gets an sg13g2_buf_8 beside its driver, so that no
# flip-flop or latch drives the long wire itself.
proc repeat_link {net driver to_x to_y} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] x y
  if {abs($x - $to_x) + abs($y - $to_y) <= 300 * [$block getDbUnitsPerMicron]} {
    return $net
  }
  set name "scan_repeater_$::scan_repeaters"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  incr ::scan_repeaters
  return $net
}

proc link_length {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# a group goes into the walk where it adds the least wire, in the direction
# of y that suits the neighbours
proc insert_group {walk group} {
  set best_cost -1
  foreach run [list $group [lreverse $group]] {
    for {set position 0} {$position <= [llength $walk]} {incr position} {
      set cost 0
      if {$position > 0} {
        incr cost [link_length [lindex $walk $position-1] [lindex $run 0]]
      }
      if {$position < [llength $walk]} {
        incr cost [link_length [lindex $run end] [lindex $walk $position]]
      }
      if {$position > 0 && $position < [llength $walk]} {
        incr cost [expr {-[link_length [lindex $walk $position-1] [lindex $walk $position]]}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $position $run]
      }
    }
  }
  lassign $best position run
  return [linsert $walk $position {*}$run]
}

set ring_start 0
set clk_start 0
set latch_count 0
set ::scan_repeaters 0
foreach entry $order {
  set index [lindex $entry 0]
  set rank [lsearch -exact $order $entry]
  set ring_end [expr {($rank + 1) * [llength $ring_flops] / $chain_count}]
  set ring_group [lsort -integer -index 2 [lrange $ring_flops $ring_start [expr {$ring_end - 1}]]]
  set ring_start $ring_end
  set groups {}
  if {[dict exists $chain_groups $rank]} {
    set groups [dict get $chain_groups $rank]
  }
  set outside_count 0
  foreach group $groups {
    incr outside_count [llength $group]
  }
  set clk_end [expr {$clk_start + [lindex $segment_lengths $index] - [llength $ring_group] - $outside_count}]
  set column [lrange $clk_flops $clk_start [expr {$clk_end - 1}]]
  set clk_start $clk_end
  set half [expr {[llength $column] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set walk [concat $north $south]
  foreach group $groups {
    set walk [insert_group $walk $group]
  }

  # A synchronizer's first stage never ends a group, since a lockup latch
  # and another tree follow it.
  set path {}
  foreach group [list $walk $ring_group] {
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
  set core_in [[$block findInst u_core0] findITerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  while {$net ne [$core_in getNet]} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL"} {
      utl::error FLW 924 "scan_in\[$index\] does not reach u_core0 through buffers"
    }
    set in_buffer [[lindex $loads 0] getInst]
    set net [[$in_buffer findITerm X] getNet]
  }
  $core_in disconnect
  set driver $in_buffer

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
      set driver $latch
      incr latch_count
    }
    if {$flop_entry eq "end"} {
      break
    }
    set previous [lindex $flop_entry 0]
    set previous_clock $clock
    set net [repeat_link $net $driver {*}[$previous getLocation]]
    [$previous findITerm SCD] connect $net
    set driver $previous
    set q [$previous findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_top_${index}_[$previous getName]_q"]
      $q connect $net
    }
    incr count
  }
  lassign [$core_in getAvgXY] found pin_x pin_y
  set net [repeat_link $net $driver $pin_x $pin_y]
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
utl::info FLW 926 "$latch_count lockup latches and $::scan_repeaters link buffers in the top's segments"

# supplies of the latches and ties
global_connect
