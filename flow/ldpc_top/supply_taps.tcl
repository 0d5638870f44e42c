# Three taps a rail on the north edge and three on the south, each 60 um
# long, the size of a bump. They stand over the spine, whose TopMetal1 straps
# carry the current north-south to the TopMetal2 straps across the cores.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_width [expr {60 * $dbu}]
set tap_step [expr {300 * $dbu}]
set rail_offset {VDD -50 VSS 50}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$die dx] / 2} continue
      if {$north eq "" || [$box yMin] > [$north yMin]} { set north $box }
      if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach side [list $north $south] {
    foreach step {-1 0 1} {
      set centre [expr {$spine_centre + $step * $tap_step + [dict get $rail_offset $net_name] * $dbu}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$centre - $tap_width / 2}] [$side yMin] [expr {$centre + $tap_width / 2}] [$side yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
