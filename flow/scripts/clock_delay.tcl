# Clock arrivals and delay cells ahead of a clock root or gate. With
# ::clock_delay_routed set, each change is routed incrementally and timed on
# global routes (the top, whose trunk placement parasitics misjudge);
# otherwise it is timed on placement parasitics (the core).
set ::clock_delay_routed 0

proc start_change {} {
  if {$::clock_delay_routed} {
    global_route -start_incremental
  }
}

proc end_change {} {
  if {$::clock_delay_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc mean_arrival {pins {side max}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# register clock pins below a net, through buffers but not clock gates
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        set leaf 1
      }
    }
    if {$leaf} {
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"
            && [get_property [get_cells -of_objects $pin] ref_name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# A delay cell is named after the cell that it feeds. Escaped brackets of a
# generate block leave backslashes that the SPEF writer keeps and the reader
# refuses (STA-1670), so they are dropped.
proc delay_name {inst} {
  return [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]
}

# Delay cells, largest first, in front of the pin until the mean arrival of
# the sinks is within the smallest step of the target. With short set, a cell
# is kept only if the mean stays at or below the target, and the finer cells
# down to sg13g2_buf_1 close the rest.
proc match_delay {inst pin_name sinks target {side max} {short 0}} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin_name]
  set source_net [$input getNet]
  set held_net [$source_net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $source_net setDoNotTouch 0
  $inst setDoNotTouch 0
  set count 0
  set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  if {$short} {
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
  }
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    while {[set shortfall [expr {$target - [mean_arrival $sinks $side]}]] > 0} {
      set upstream [$input getNet]
      set serial $count
      while {[$block findInst "clock_delay_[delay_name $inst]_$serial"] ne "NULL"} {
        incr serial
      }
      set name "clock_delay_[delay_name $inst]_$serial"
      start_change
      set cell [odb::dbInst_create $block $master $name]
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $input disconnect
      [$cell findITerm A] connect $upstream
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
      $input connect $net
      end_change
      set arrival [mean_arrival $sinks $side]
      if {($short && $arrival > $target) || (!$short && abs($target - $arrival) > $shortfall)} {
        start_change
        $input disconnect
        [$cell findITerm A] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $input connect $upstream
        end_change
        break
      }
      incr count
    }
  }
  $inst setDoNotTouch $held_inst
  $source_net setDoNotTouch $held_net
  utl::info FLW 945 [format "%s: %d delay cells, %d sinks at %.3f ns mean against %.3f ns" \
    [$inst getName] $count [llength $sinks] [mean_arrival $sinks $side] $target]
}

