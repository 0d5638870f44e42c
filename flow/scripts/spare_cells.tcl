set spare_groups 32
if {[info exists ::env(SPARE_GROUPS)]} {
  set spare_groups $::env(SPARE_GROUPS)
}
set spare_spacing 150
if {[info exists ::env(SPARE_SPACING)]} {
  set spare_spacing $::env(SPARE_SPACING)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# cells of a group
set group_cells {}
foreach {master_name kind count} {
  sg13g2_sdfrbpq_1 flop 2
  sg13g2_nand2_1 nand2 2
  sg13g2_nor2_1 nor2 2
  sg13g2_inv_1 inv 2
  sg13g2_mux2_1 mux2 1
  sg13g2_buf_1 buf 1
} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "spare_cells: master $master_name is missing"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${kind}_$index $master]
  }
}

# Every input is tied low except RESET_B, which is tied high, its inactive
# level, so that a fix that uses a flip-flop rewires only its data and clock.
# Each tie drives at most 8 pins, the kit's default_max_fanout.
set tie_fanout 8
set low_pins {}
set high_pins {}
foreach cell $group_cells {
  lassign $cell name master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      lappend high_pins [list $name [$mterm getName]]
    } else {
      lappend low_pins [list $name [$mterm getName]]
    }
  }
}
set ties {}
foreach {level master_name pin_name pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "spare_cells: master $master_name is missing"
  }
  for {set index 0} {$index * $tie_fanout < [llength $pins]} {incr index} {
    set loads [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]]
    lappend ties [list tie_${level}_$index $master $pin_name ${level}_$index $loads]
  }
}

# Cells of a group are laid into three rows, widest first into the emptiest
# row, and detailed placement legalizes them around that spot.
set row_height [[[lindex $group_cells 0 1] getSite] getHeight]
set site_width [[[lindex $group_cells 0 1] getSite] getWidth]
set layout_rows {0 0 0}
set layout {}
set members [concat $group_cells [lmap tie $ties {lrange $tie 0 1}]]
set widths [lmap member $members {list {*}$member [[lindex $member 1] getWidth]}]
foreach member [lsort -integer -decreasing -index 2 $widths] {
  lassign $member name master width
  set row 0
  for {set index 1} {$index < 3} {incr index} {
    if {[lindex $layout_rows $index] < [lindex $layout_rows $row]} {
      set row $index
    }
  }
  dict set layout $name [list [lindex $layout_rows $row] $row]
  lset layout_rows $row [expr {[lindex $layout_rows $row] + $width}]
}
set box_width [expr {int(ceil(double([tcl::mathfunc::max {*}$layout_rows]) / $site_width)) * $site_width}]
set box_height [expr {3 * $row_height}]

# macros and keep-outs
set obstructions {}
set cores {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend obstructions $extent
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memories $extent
  } else {
    lappend cores $extent
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend obstructions $extent
  foreach memory $memories {
    if {[lindex $extent 0] < [lindex $memory 2] && [lindex $memory 0] < [lindex $extent 2]
        && [lindex $extent 1] < [lindex $memory 3] && [lindex $memory 1] < [lindex $extent 3]} {
      lappend memories $extent
      break
    }
  }
}

# The top's logic lies in the spine between the west and east cores, in a
# column along the units' data flow, so the groups follow its placed cells.
# The core's logic fills the band between the memory rows and the strip east
# of the memories, and the groups are spread evenly over both.
lassign $core_box core_x1 core_y1 core_x2 core_y2
set regions {}
if {[llength $cores] > 0} {
  set spread cells
  set middle [expr {($core_x1 + $core_x2) / 2}]
  set spine_x1 $core_x1
  set spine_x2 $core_x2
  foreach extent $cores {
    lassign $extent x1 y1 x2 y2
    if {$x1 + $x2 < 2 * $middle} {
      set spine_x1 [expr {max($spine_x1, $x2)}]
    } else {
      set spine_x2 [expr {min($spine_x2, $x1)}]
    }
  }
  lappend regions spine [list $spine_x1 $core_y1 $spine_x2 $core_y2]
} else {
  set spread grid
  set centre [expr {($core_y1 + $core_y2) / 2}]
  set band_y1 $core_y1
  set band_y2 $core_y2
  set east $core_x1
  foreach extent $memories {
    lassign $extent x1 y1 x2 y2
    if {$y1 + $y2 < 2 * $centre} {
      set band_y1 [expr {max($band_y1, $y2)}]
    } else {
      set band_y2 [expr {min($band_y2, $y1)}]
    }
    set east [expr {max($east, $x2)}]
  }
  lappend regions band [list $core_x1 $band_y1 $east $band_y2] strip [list $east $core_y1 $core_x2 $core_y2]
}

# groups shared out by area, largest remainders first
set total 0.0
dict for {name extent} $regions {
  lassign $extent x1 y1 x2 y2
  if {$x2 - $x1 < $box_width || $y2 - $y1 < $box_height} {
    utl::error FLW 991 [format "spare_cells: the %s, %.2f to %.2f by %.2f to %.2f um, cannot hold a group" \
      $name [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
  }
  set total [expr {$total + double($x2 - $x1) * ($y2 - $y1)}]
}
set region_groups {}
set remainders {}
set given 0
dict for {name extent} $regions {
  lassign $extent x1 y1 x2 y2
  set share [expr {$spare_groups * double($x2 - $x1) * ($y2 - $y1) / $total}]
  dict set region_groups $name [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $name [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_groups} {
    break
  }
  dict incr region_groups [lindex $entry 0]
  incr given
}

# The cells are halved at the median along their wider spread (10% to 90%)
# until each part holds one group, which goes to the part's median point.
proc spare_points {cells count} {
  set size [llength $cells]
  if {$count == 1} {
    set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    return [list [list [lindex $xs [expr {$size / 2}]] [lindex $ys [expr {$size / 2}]]]]
  }
  set by_x [lsort -integer -index 0 $cells]
  set by_y [lsort -integer -index 1 $cells]
  set low [expr {$size / 10}]
  set high [expr {$size * 9 / 10}]
  set spread_x [expr {[lindex $by_x $high 0] - [lindex $by_x $low 0]}]
  set spread_y [expr {[lindex $by_y $high 1] - [lindex $by_y $low 1]}]
  set cells [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
  set first [expr {$count / 2}]
  set cut [expr {$size * $first / $count}]
  return [concat [spare_points [lrange $cells 0 [expr {$cut - 1}]] $first] \
    [spare_points [lrange $cells $cut end] [expr {$count - $first}]]]
}

# Where SPARE_UNITS names the units (name=prefix,prefix ...), each gets one
# group at its placed register nearest the median point of them all, since
# the median of a unit split in two places lies beside neither.
proc unit_points {block units spacing} {
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![$inst isPlaced]
        || ![regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> prefix]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend registers $prefix [list $x $y]
  }
  set points {}
  foreach unit $units {
    lassign [split $unit =] name prefixes
    set cells {}
    foreach prefix [split $prefixes ,] {
      if {![dict exists $registers $prefix]} {
        utl::error FLW 993 "spare_cells: no placed register of $prefix for the group of $name"
      }
      lappend cells {*}[dict get $registers $prefix]
    }
    lassign [lindex [spare_points $cells 1] 0] median_x median_y
    set nearest -1
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 0] - $median_x) + abs([lindex $cell 1] - $median_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        lassign $cell x y
      }
    }
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $spacing * $dbu} {
        set y [expr {$y + round($spacing * $dbu)}]
      }
    }
    lappend points [list $x $y $name]
  }
  return $points
}

# group centres of each region
set points {}
if {[info exists ::env(SPARE_UNITS)]} {
  if {[llength $::env(SPARE_UNITS)] != $spare_groups} {
    utl::error FLW 991 "spare_cells: [llength $::env(SPARE_UNITS)] units for $spare_groups groups"
  }
  set points [unit_points $block $::env(SPARE_UNITS) $spare_spacing]
  set regions {}
}
dict for {name extent} $regions {
  lassign $extent x1 y1 x2 y2
  set count [dict get $region_groups $name]
  utl::info FLW 992 [format "spare_cells: %d groups in the %s, %.2f to %.2f by %.2f to %.2f um" \
    $count $name [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($y2) / $dbu}]]
  if {$count == 0} {
    continue
  }
  if {$spread eq "grid"} {
    set width [expr {double($x2 - $x1)}]
    set height [expr {double($y2 - $y1)}]
    set rows [expr {max(1, min($count, round(sqrt($count * $height / $width))))}]
    for {set row 0} {$row < $rows} {incr row} {
      set columns [expr {$count / $rows + ($row < $count % $rows)}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {round($x1 + ($column + 0.5) * $width / $columns)}] \
          [expr {round($y1 + ($row + 0.5) * $height / $rows)}] $name]
      }
    }
    continue
  }

  # placed logic, ties aside
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced] || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lappend cells [list $x $y]
    }
  }
  if {[llength $cells] < 10 * $count} {
    utl::error FLW 993 "spare_cells: the $name holds [llength $cells] placed cells, too few for $count groups"
  }
  foreach point [spare_points $cells $count] {
    lappend points [list {*}$point $name]
  }
}
if {![info exists ::env(SPARE_UNITS)]} {
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

# row segments by height
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# Each group's box is pushed off any macro or keep-out that it overlaps, by the
# shortest move that keeps it in the core, and then put on the row and site
# grid. The move clears each obstruction by a site and a row, so that the
# rounding cannot bring the box back onto it.
set group 0
set placed_boxes {}
foreach point $points {
  lassign $point x y region
  set x1 [expr {$x - $box_width / 2}]
  set y1 [expr {$y - $box_height / 2}]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set moved 0
    foreach extent $obstructions {
      lassign $extent ox1 oy1 ox2 oy2
      set ox1 [expr {$ox1 - $site_width}]
      set ox2 [expr {$ox2 + $site_width}]
      set oy1 [expr {$oy1 - $row_height}]
      set oy2 [expr {$oy2 + $row_height}]
      if {$x1 >= $ox2 || $x1 + $box_width <= $ox1 || $y1 >= $oy2 || $y1 + $box_height <= $oy1} {
        continue
      }
      set moves {}
      foreach {dx dy} [list [expr {$ox1 - $x1 - $box_width}] 0 [expr {$ox2 - $x1}] 0 \
                         0 [expr {$oy1 - $y1 - $box_height}] 0 [expr {$oy2 - $y1}]] {
        set nx [expr {$x1 + $dx}]
        set ny [expr {$y1 + $dy}]
        if {$nx >= $core_x1 && $nx + $box_width <= $core_x2 && $ny >= $core_y1 && $ny + $box_height <= $core_y2} {
          lappend moves [list [expr {abs($dx) + abs($dy)}] $nx $ny]
        }
      }
      if {[llength $moves] == 0} {
        break
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x1 y1
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  set x1 [expr {$core_x1 + round(double($x1 - $core_x1) / $site_width) * $site_width}]
  set y1 [expr {$core_y1 + round(double($y1 - $core_y1) / $row_height) * $row_height}]

  # the nearest spot within 100 um whose three rows hold the box clear of
  # every macro and keep-out
  set spots {}
  set reach [expr {100 * $dbu}]
  for {set dy [expr {-$reach / $row_height * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-$reach / $site_width * $site_width}]} {$dx <= $reach} {incr dx [expr {4 * $site_width}]} {
      lappend spots [list [expr {abs($dx) + abs($dy)}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    }
  }
  set found 0
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance spot_x spot_y
    set clear 1
    foreach extent $obstructions {
      lassign $extent ox1 oy1 ox2 oy2
      if {$spot_x < $ox2 && $spot_x + $box_width > $ox1 && $spot_y < $oy2 && $spot_y + $box_height > $oy1} {
        set clear 0
        break
      }
    }
    for {set row 0} {$clear && $row < 3} {incr row} {
      set row_y [expr {$spot_y + $row * $row_height}]
      set covered 0
      if {[dict exists $row_segments $row_y]} {
        foreach segment [dict get $row_segments $row_y] {
          if {[lindex $segment 0] <= $spot_x && $spot_x + $box_width <= [lindex $segment 1]} {
            set covered 1
          }
        }
      }
      set clear $covered
    }
    if {$clear} {
      set x1 $spot_x
      set y1 $spot_y
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 994 [format "spare_cells: group %d in the %s has no free rows within 100 um of %.2f %.2f um" \
      $group $region [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }

  # cells, ties and their nets
  set insts {}
  foreach member $members {
    lassign $member name master
    set inst [odb::dbInst_create $block $master spare_${group}_$name]
    lassign [dict get $layout $name] offset row
    $inst setLocation [expr {$x1 + $offset}] [expr {$y1 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    dict set insts $name $inst
  }
  set nets {}
  foreach tie $ties {
    lassign $tie name master pin_name net_name loads
    set net [odb::dbNet_create $block spare_${group}_$net_name]
    [[dict get $insts $name] findITerm $pin_name] connect $net
    foreach load $loads {
      lassign $load cell pin
      [[dict get $insts $cell] findITerm $pin] connect $net
    }
    lappend nets $net
  }
  lappend placed_boxes [list $group [expr {$x1 + $box_width / 2}] [expr {$y1 + $box_height / 2}] $insts $nets]
  incr group
}

# Each group's nearest neighbour. The median of these distances is given as
# the pitch, and the smallest must not fall below the spacing.
set neighbours {}
set nearest -1
foreach first $placed_boxes {
  set closest -1
  foreach second $placed_boxes {
    if {[lindex $first 0] == [lindex $second 0]} {
      continue
    }
    set distance [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2]) / $dbu}]
    if {$closest < 0 || $distance < $closest} {
      set closest $distance
      set partner [lindex $second 0]
    }
  }
  lappend neighbours $closest
  if {$closest >= 0 && ($nearest < 0 || $closest < $nearest)} {
    set nearest $closest
    set pair [list [lindex $first 0] $partner]
  }
}
if {$nearest >= 0 && $nearest < $spare_spacing} {
  utl::error FLW 995 [format "spare_cells: groups %d and %d are %.1f um apart, under %s um" \
    {*}$pair $nearest $spare_spacing]
}
set neighbours [lsort -real $neighbours]
set pitch [lindex $neighbours [expr {[llength $neighbours] / 2}]]

# Supplies first, since a held instance takes no new connection. The
# flip-flops are not held, because the tree builder stops on a held register
# (ODB-0370), and a tied clock pin keeps them off the tree anyway.
global_connect
foreach entry $placed_boxes {
  lassign $entry number x y insts nets
  dict for {name inst} $insts {
    if {![string match flop_* $name]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

utl::info FLW 996 [format "spare_cells: %d groups, %d cells + %d ties, pitch %.0f um, nearest %.0f um" \
  $group [expr {$group * [llength $group_cells]}] [expr {$group * [llength $ties]}] $pitch $nearest]
