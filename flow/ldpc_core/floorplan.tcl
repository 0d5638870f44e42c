# The die is sized here, ahead of initialize_floorplan, so that the 52% start
# counts what placement will see, with the scan flip-flops and without the
# ABC buffers.
remove_buffers
source $::env(PROJECT_ROOT)/flow/scripts/scan_replace.tcl

# cell and macro area
# Tie cells count once for each pin that they drive, since repair_tie_fanout
# gives every tied pin a separate cell.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $copies * $area}]
}

# die of 3:2 around a core at the target utilization, with margins on the site
# grid across and the row grid up, and the die height h from 1.5 h^2 - b h + c = 0
set utilization $::env(CORE_TARGET_UTILIZATION)
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_area [expr {$cell_area / $utilization}]
set b [expr {3.0 * $margin_y + 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
set core_width [expr {round((1.5 * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 921 [format "cell and macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]
