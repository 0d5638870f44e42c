# The ECO is drawn for a release's routed top, and [frozen] compares only
# with the database that it is given, so a rebuild that differs from that
# release stops the ECO. Placed cells and cell area are the figures of the
# release's sign-off (every cell but fill and blocks), and each spare is held
# to the committed spare table, which is the newest release's.
set ::eco_releases {
  1.1 {cells 8046 area 141577.632}
  1.3 {cells 8954 area 155619.274}
}
proc check_release {block spare_table {release 1.1}} {
  if {![dict exists $::eco_releases $release]} {
    utl::error FLW 975 "release check: no figures of release $release"
  }
  set expected_cells [dict get $::eco_releases $release cells]
  set expected_area [dict get $::eco_releases $release area]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}

  # placed cells and cell area
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$cells != $expected_cells} {
    lappend faults "placed cells: $cells, release $release has $expected_cells"
  }
  if {abs($area - $expected_area) > 0.001} {
    lappend faults [format "cell area: %.3f um2, release %s has %.3f um2" $area $release $expected_area]
  }

  # spares against the table
  if {![file readable $spare_table]} {
    utl::error FLW 970 "release check: $spare_table is missing"
  }
  set listed {}
  set handle [open $spare_table]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*``ldpc_top``, ``(\w+)``, (\w+), ([0-9.]+), ([0-9.]+), (\w+)\s*$} $line -> name master x y orient]} {
      continue
    }
    dict set listed $name [list $master $x $y $orient]
  }
  close $handle
  if {[dict size $listed] == 0} {
    utl::error FLW 971 "release check: $spare_table lists no spare cell of ldpc_top"
  }
  dict for {name row} $listed {
    lassign $row master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set found [list [[$inst getMaster] getName] [format %.2f [expr {double($inst_x) / $dbu}]] \
      [format %.2f [expr {double($inst_y) / $dbu}]] [$inst getOrient]]
    if {$found ne $row} {
      lappend faults "$name is $found, the table gives $row"
    }
  }
  set spares 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\w+$} [$inst getName]]} {
      incr spares
      if {![dict exists $listed [$inst getName]]} {
        lappend faults "[$inst getName] is not in the table"
      }
    }
  }

  foreach fault $faults {
    utl::warn FLW 972 "release check: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 973 "release check: the database is not release $release's ([llength $faults] differences)"
  }
  utl::info FLW 974 [format "release check: release %s, %d placed cells, %.3f um2, %d spares as in %s" \
    $release $cells $area $spares $spare_table]
}
