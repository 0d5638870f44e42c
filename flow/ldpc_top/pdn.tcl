# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, a ring in the die band, TopMetal1 north-south and TopMetal2 east-west
# All current enters at the north and south taps over the spine and runs
# north-south in the spine's TopMetal1, then east-west in TopMetal2 to the
# cores. With 10 um straps the drop reached 1.17% at u_core1's pins, 8 mV of
# it in the spine. Straps of 18 um and 15 um keep TopMetal2 at 60% of the die,
# under the kit's global maximum of 70%.
# The ring's TopMetal2 rails are 5 um wide, since the kit asks 5 um beside a
# TopMetal2 line wider than that over a run of more than 50 um (TM2.bR), and
# sit 6 um from the rows, so that the outer rail's edge, which the TopMetal1
# straps reach, lies 4.68 um inside the die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths {7.0 5.0} -spacings 2.0 -core_offsets {2.0 6.0 2.0 6.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 18.0 -spacing 7.0 -pitch 50.0 -offset 16.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 15.0 -spacing 10.0 -pitch 50.0 -offset 17.5 -extend_to_core_ring
# narrow via stacks from the rails, since the spine's cells draw little, leave
# Metal2 to Metal5 free between the wide straps
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The cores' supply pins are on TopMetal1. The top's TopMetal2 straps cross
# them, and this grid adds only the vias.
define_pdn_grid -name core_array -macro -cells ldpc_core -grid_over_boundary
add_pdn_connect -grid core_array -layers {TopMetal1 TopMetal2}

# The memories' supplies are Metal4 stripes on a 17.68 um pitch, whose right
# half is shifted by a fraction of the pitch. TopMetal1 straps of half the pitch
# less one spacing, centred on the mean phase of both halves, overlap every
# stripe by most of its width without reaching the other rail's stripes.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set top_spacing [expr {double([[[ord::get_db_tech] findLayer TopMetal1] getSpacing]) / $dbu}]
foreach master_name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  set master [[ord::get_db] findMaster $master_name]
  set supply_x {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne "VDD!"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        lappend supply_x [list [$box xMin] [$box xMax]]
      }
    }
  }
  set supply_x [lsort -integer -index 0 $supply_x]
  set first_min [lindex $supply_x 0 0]
  set pitch [expr {[lindex $supply_x 1 0] - $first_min}]
  set stripe_width [expr {[lindex $supply_x 0 1] - $first_min}]
  set phases {}
  foreach span $supply_x {
    if {[lindex $span 1] - [lindex $span 0] != $stripe_width} continue
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    lappend phases [expr {$centre % $pitch}]
  }
  set phases [lsort -integer -unique $phases]
  set phase [expr {([lindex $phases 0] + [lindex $phases end]) / 2.0 / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set width [expr {floor(($pitch / 2 - $top_spacing) * 100) / 100}]

  define_pdn_grid -name $master_name -macro -cells $master_name -grid_over_boundary
  add_pdn_stripe -grid $master_name -layer TopMetal1 -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [expr {$phase - $width / 2}]
  add_pdn_connect -grid $master_name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $master_name -layers {TopMetal1 TopMetal2}
}
