# ports whose names match any of the patterns, buses in bit order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# named pins in order along one die edge, from start to stop in um along the
# edge, evenly spaced and snapped to the layer's tracks
proc place_pins_along {names edge layer start stop pitch} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set lx [ord::dbu_to_microns [$die xMin]]
  set ly [ord::dbu_to_microns [$die yMin]]
  set ux [ord::dbu_to_microns [$die xMax]]
  set uy [ord::dbu_to_microns [$die yMax]]
  set step [expr {$count > 1 ? ($stop - $start) / ($count - 1) : 0.0}]
  set position $start
  foreach name $names {
    set snapped [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      east {set location [list $ux $snapped]; set size {1.0 0.3}}
      west {set location [list $lx $snapped]; set size {1.0 0.3}}
      north {set location [list $snapped $uy]; set size {0.3 1.0}}
      south {set location [list $snapped $ly]; set size {0.3 1.0}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
