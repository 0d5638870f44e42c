# Three taps a rail on each side, each 60 um long, the size of a bump. North
# and south they stand over the spine, whose TopMetal1 carries the current
# north-south. West and east they end the TopMetal2 straps at the heights of
# the two core rows and of the channel, so that the outer cores are fed from
# both ends of their straps. Fed over the spine alone, u_core1's pins dropped
# 1.07% at the low-SNR workload's 96.6 mW a core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_width [expr {60 * $dbu}]
set tap_step [expr {300 * $dbu}]
set rail_offset {VDD -50 VSS 50}
set tap_heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_core"} {
    set box [$inst getBBox]
    lappend tap_heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set tap_heights [lsort -integer -unique $tap_heights]
lappend tap_heights [expr {([lindex $tap_heights 0] + [lindex $tap_heights end]) / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$die dx] / 2} continue
      lappend straps $box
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

  foreach height $tap_heights {
    set nearest {}
    foreach box $straps {
      set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $height)}]
      if {$nearest eq "" || $offset < [lindex $nearest 0]} { set nearest [list $offset $box] }
    }
    set box [lindex $nearest 1]
    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x [$box yMin] [expr {$x + $tap_width}] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
