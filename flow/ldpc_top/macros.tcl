# core array and top memories, placed from the die and the masters' sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin $::env(TOP_MARGIN)

set first_row [lindex [$block getRows] 0]
set row_origin [$first_row getOrigin]
set row_x [expr {double([lindex $row_origin 0]) / $dbu}]
set row_y [expr {double([lindex $row_origin 1]) / $dbu}]
set site [$first_row getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc instance_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# lower left corner at or below and left of (x, y) on the site and row grid,
# fixed for the macro placer
proc place_on_grid {inst x y orientation} {
  upvar row_x row_x row_y row_y site_width site_width row_height row_height
  set x [expr {$row_x + floor(($x - $row_x) / $site_width) * $site_width}]
  set y [expr {$row_y + floor(($y - $row_y) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# cores: pins on the east edge of the master, so the east column is mirrored
# to face the spine
set core_master [[ord::get_db] findMaster ldpc_core]
set core_width [expr {double([$core_master getWidth]) / $dbu}]
set core_height [expr {double([$core_master getHeight]) / $dbu}]
set west $margin
set east [expr {$die_width - $margin - $core_width}]
set south $margin
set north [expr {$margin + $core_height + $::env(TOP_CHANNEL)}]
set array {u_core0 west south R0 u_core1 west north R0 u_core2 east north MY u_core3 east south MY}
foreach {name column row orientation} $array {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "core instance $name is missing"
  }
  set x [expr {$row_x + floor(([set $column] - $row_x) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x [set $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channels between the north and south cores hold no cells
foreach {lower upper} {u_core0 u_core1 u_core3 u_core2} {
  set lower_box [[$block findInst $lower] getBBox]
  set upper_box [[$block findInst $upper] getBBox]
  odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
}

# input buffer at the north end of the spine, reorder buffer at the centre,
# both with their pins on the south edge facing the logic that reads them
set spine_centre [expr {$die_width / 2}]
set in_buf [instance_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set master [$in_buf getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
place_on_grid $in_buf [expr {$spine_centre - $width / 2}] [expr {$north + $core_height - $height}] R0

set reorder [instance_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set master [$reorder getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
place_on_grid $reorder [expr {$spine_centre - $width / 2}] [expr {$die_height / 2 - $height / 2}] R0

# Keep cells 10 um off the memories, so that their bottom-edge pins have
# room to escape and the supply via stacks land on free Metal5.
set keepout 10
foreach inst [list $in_buf $reorder] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout * $dbu}] [expr {[$box yMin] - $keepout * $dbu}] \
    [expr {[$box xMax] + $keepout * $dbu}] [expr {[$box yMax] + $keepout * $dbu}]
}
