# The spine's cells take about a tenth of its rows, and fill in the rest held
# nine tenths of the shapes that DRC reads. Each row keeps only the stretches
# that hold cells, with a margin, before fill. Stretch ends lie on a grid of 21
# sites (10.08 um), so that the wells of neighbouring rows end together or at
# least one grid step apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {20 * $dbu}]
set margin [expr {5 * $dbu}]

set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
}

set reference {}
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  if {$reference eq "" || $x < $reference} { set reference $x }
}

set kept 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set step [expr {21 * $site_width}]
  set spans {}
  if {[dict exists $cells [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $cells [$box yMin]]] {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} continue
      if {[llength $spans] && $low - [lindex $spans end 1] <= $gap} {
        lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
      } else {
        lappend spans [list $low $high]
      }
    }
  }

  set stretches {}
  foreach span $spans {
    lassign $span low high
    set low [expr {$reference + (($low - $margin - $reference) / $step) * $step}]
    set high [expr {$reference + (($high + $margin - $reference + $step - 1) / $step) * $step}]
    set low [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
    if {[llength $stretches] && $low <= [lindex $stretches end 1]} {
      lset stretches end 1 [expr {max([lindex $stretches end 1], $high)}]
    } else {
      lappend stretches [list $low $high]
    }
  }

  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x y
  set removed [expr {$removed + [$box dx]}]
  odb::dbRow_destroy $row
  set index 0
  foreach stretch $stretches {
    lassign $stretch low high
    set low [expr {$row_x + (($low - $row_x) / $site_width) * $site_width}]
    set sites [expr {($high - $low) / $site_width}]
    odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $spacing
    set kept [expr {$kept + $sites * $site_width}]
    incr index
  }
}
utl::info FLW 961 [format "rows trimmed to the stretches that hold cells: %.1f of %.1f mm kept" \
  [expr {double($kept) / $dbu / 1000}] [expr {double($removed) / $dbu / 1000}]]
