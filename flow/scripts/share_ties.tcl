# repair_tie_fanout gives every tied pin a tie cell of its own, most of them on
# the RESET_B pins of scan flops without reset. After global placement the
# pins of each constant are gathered into groups, and each group keeps one tie.
set block [ord::get_db_block]

# Each tie drives at most 8 pins, the kit's default_max_fanout, because the tie
# cells declare no limit of their own. Pins are grouped within 30 um of each
# other (Manhattan) at global placement. A tie that finds no row site nearer
# than that, beside a keep-out, may lie up to 60 um from a pin, so a full net
# holds at most about 480 um of wire and eight pins of 5 fF, some 140 fF
# against the 300 fF default_max_capacitance of every corner.
set ::tie_fanout 8
set ::tie_reach [expr {30 * [$block getDbUnitsPerMicron]}]

# row segments by height
set ::tie_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::tie_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::tie_row_ys [lsort -integer [dict keys $::tie_rows]]

proc median {values} {
  set values [lsort -integer $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The tie goes to the row site nearest the group's median, because the median
# of a memory's pins lies in the keep-out, where the rows are cut. The site is
# returned as origin, row, orientation and output pin position.
proc nearest_site {x y} {
  set best {}
  set best_distance -1
  set height $::tie_height
  set start [lsearch -bisect -integer $::tie_row_ys $y]
  foreach {index step} [list $start -1 [expr {$start + 1}] 1] {
    for {} {$index >= 0 && $index < [llength $::tie_row_ys]} {incr index $step} {
      set row_y [lindex $::tie_row_ys $index]
      set gap [expr {max(0, abs(2 * ($row_y - $y) + $height) - $height) / 2}]
      if {$best_distance >= 0 && $gap > $best_distance} {
        break
      }
      foreach segment [dict get $::tie_rows $row_y] {
        lassign $segment left right orient site
        lassign [dict get $::tie_offsets $orient] offset_x offset_y
        set last [expr {$left + ($right - $left - $::tie_width) / $site * $site}]
        if {$last < $left} {
          continue
        }
        set origin [expr {min(max($x - $offset_x, $left), $last)}]
        set origin [expr {$left + round(double($origin - $left) / $site) * $site}]
        set pin [list [expr {$origin + $offset_x}] [expr {$row_y + $offset_y}]]
        set pin_distance [distance $pin [list $x $y]]
        if {$best_distance < 0 || $pin_distance < $best_distance} {
          set best_distance $pin_distance
          set best [list $origin $row_y $orient {*}$pin]
        }
      }
    }
  }
  return $best
}

# Loads are swept column by column in bins of the reach. The first free load
# takes its nearest free neighbours, and the load farthest from the group's
# site drops out until the rest are within reach.
proc cluster {points} {
  set reach $::tie_reach
  set bins [dict create]
  set order {}
  set used {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
    lappend order [list [expr {$x / $reach}] $y $x $index]
    lappend used 0
    incr index
  }
  foreach key {3 2 1 0} {
    set order [lsort -integer -index $key $order]
  }

  set groups {}
  foreach entry $order {
    lassign $entry column seed_y seed_x seed
    if {[lindex $used $seed]} {
      continue
    }
    set seed_point [list $seed_x $seed_y]
    set row [expr {$seed_y / $reach}]
    set candidates {}
    for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
      for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
        if {![dict exists $bins [list $i $j]]} {
          continue
        }
        foreach other [dict get $bins [list $i $j]] {
          if {$other == $seed || [lindex $used $other]} {
            continue
          }
          set other_distance [distance $seed_point [lindex $points $other]]
          if {$other_distance <= 2 * $reach} {
            lappend candidates [list $other_distance $other]
          }
        }
      }
    }
    set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
    set group [list $seed]
    foreach candidate [lrange $candidates 0 [expr {$::tie_fanout - 2}]] {
      lappend group [lindex $candidate 1]
    }

    while {1} {
      set xs [lmap member $group {lindex $points $member 0}]
      set ys [lmap member $group {lindex $points $member 1}]
      set site [nearest_site [median $xs] [median $ys]]
      set site_pin [lrange $site 3 4]
      set far -1
      set far_distance -1
      foreach member $group {
        set member_distance [distance $site_pin [lindex $points $member]]
        if {$member_distance > $far_distance} {
          set far $member
          set far_distance $member_distance
        }
      }
      if {$far_distance <= $reach || [llength $group] == 1} {
        break
      }
      # the seed stays, so the load farthest from it goes instead
      if {$far == $seed} {
        set far_distance -1
        foreach member [lrange $group 1 end] {
          set member_distance [distance $seed_point [lindex $points $member]]
          if {$member_distance > $far_distance} {
            set far $member
            set far_distance $member_distance
          }
        }
      }
      set group [lsearch -all -inline -not -exact $group $far]
    }

    foreach member $group {
      lset used $member 1
    }
    lappend groups [list $group $site]
  }
  return $groups
}

# The result is read back from the database and checked here, because
# report_check_types does not list a tie that drives 9 pins.
proc check_ties {block pin_name tie_names load_names} {
  set largest 0
  set widest 0
  foreach name $tie_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 981 "share_ties: kept tie $name is missing"
    }
    set output [$inst findITerm $pin_name]
    lassign [$output getAvgXY] found tie_x tie_y
    set net [$output getNet]
    set iterms [lsearch -all -inline -not -exact [$net getITerms] $output]
    set count [expr {[llength $iterms] + [llength [$net getBTerms]]}]
    set largest [expr {max($largest, $count)}]
    if {$count > $::tie_fanout} {
      utl::error FLW 983 "share_ties: $name drives $count pins, over $::tie_fanout"
    }
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set pin_distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      set widest [expr {max($widest, $pin_distance)}]
      if {$pin_distance > 2 * $::tie_reach} {
        set microns [expr {double($pin_distance) / [$block getDbUnitsPerMicron]}]
        utl::error FLW 982 [format "share_ties: %s is %.2f um from %s/%s, over %.0f um" $name $microns \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {2.0 * $::tie_reach / [$block getDbUnitsPerMicron]}]]
      }
    }
  }

  set kept [dict create]
  foreach name $tie_names {
    dict set kept $name 1
  }
  foreach load $load_names {
    lassign $load inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![dict exists $kept [[$driver getInst] getName]]} {
      utl::error FLW 984 "share_ties: $inst_name/$term_name is on no kept tie"
    }
  }
  return [list $largest $widest]
}

proc share_ties {block master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set ::tie_width [$master getWidth]
  set ::tie_height [$master getHeight]

  # ties on ports, fixed or hierarchical nets stay as they are
  set ties {}
  set loads {}
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    if {$net eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0 || [$output getModNet] ne "NULL"} {
      incr left
      continue
    }
    set tie_loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[$iterm isOutputSignal] || [$iterm getModNet] ne "NULL"} {
        set tie_loads {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend tie_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y $iterm $inst]
    }
    if {[llength $tie_loads] == 0} {
      incr left
      continue
    }
    lappend ties $inst
    lappend loads {*}$tie_loads
  }
  if {[llength $ties] == 0} {
    utl::info FLW 980 "share_ties: $pin_name no ties to share, $left left"
    return
  }
  set loads [lsort -index 1 $loads]
  set loads [lsort -index 0 $loads]

  # output pin offsets by orientation, from one of the ties
  set probe [lindex $ties 0]
  lassign [$probe getLocation] probe_x probe_y
  set probe_orient [$probe getOrient]
  set ::tie_offsets [dict create]
  foreach orient {R0 MX MY R180} {
    $probe setOrient $orient
    $probe setLocation 0 0
    dict set ::tie_offsets $orient [lrange [[$probe findITerm $pin_name] getAvgXY] 1 2]
  }
  $probe setOrient $probe_orient
  $probe setLocation $probe_x $probe_y

  set groups [cluster [lmap load $loads {lrange $load 2 3}]]

  # One tie of each group is kept, the one nearest the site, and a new one is
  # made only when all of the group's ties are already kept by other groups.
  set claimed [dict create]
  set created 0
  foreach group $groups {
    lassign $group members site
    lassign $site origin row_y orient site_x site_y
    set kept ""
    set kept_distance -1
    foreach member $members {
      set tie [lindex $loads $member 5]
      if {[dict exists $claimed $tie]} {
        continue
      }
      set tie_distance [distance [lrange [[$tie findITerm $pin_name] getAvgXY] 1 2] [list $site_x $site_y]]
      if {$kept eq "" || $tie_distance < $kept_distance
          || ($tie_distance == $kept_distance && [string compare [$tie getName] [$kept getName]] < 0)} {
        set kept $tie
        set kept_distance $tie_distance
      }
    }
    if {$kept eq ""} {
      set number 0
      while {[$block findInst tie_[string tolower $pin_name]_$number] ne "NULL"} {
        incr number
      }
      set name tie_[string tolower $pin_name]_$number
      set kept [odb::dbInst_create $block $master $name]
      [$kept findITerm $pin_name] connect [odb::dbNet_create $block $name]
      incr created
    }
    dict set claimed $kept 1
    $kept setOrient $orient
    $kept setLocation $origin $row_y
    $kept setPlacementStatus PLACED

    set net [[$kept findITerm $pin_name] getNet]
    foreach member $members {
      set iterm [lindex $loads $member 4]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  if {$created > 0} {
    global_connect
  }

  # spare ties and their nets
  foreach tie $ties {
    if {[dict exists $claimed $tie]} {
      continue
    }
    set output [$tie findITerm $pin_name]
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1} {
      utl::error FLW 985 "share_ties: spare tie [$tie getName] still drives [$net getName]"
    }
    $output disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }

  set tie_names [lmap tie [dict keys $claimed] {$tie getName}]
  set load_names [lmap load $loads {lrange $load 0 1}]
  lassign [check_ties $block $pin_name $tie_names $load_names] largest widest
  utl::info FLW 980 [format "share_ties: %s %d pins, %d ties -> %d ties, %d left, max fanout %d, max distance %.2f um" \
    $pin_name [llength $loads] [llength $ties] [llength $tie_names] $left $largest \
    [expr {double($widest) / [$block getDbUnitsPerMicron]}]]
}

foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  share_ties $block $master_name $pin_name
}
