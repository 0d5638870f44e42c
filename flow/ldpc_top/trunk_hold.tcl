# The clock trunk held while the detailed router runs on a routed top.
# The router reads a routed wire of a non-default rule at the layer's default
# width, since its database reader takes no width from the rule: an unchanged
# trunk then reads as same-net spacing faults wherever it jogs by less than
# its width, and the router redraws it. Release 1.3's trunk read 28 such
# markers and had 13 of its 14 nets redrawn in a session that read the
# database, and none in the session that drew it; its rerouted copy read 33
# and broke the trunk's connectivity (DRT-0206). While held, the trunk's nets
# have neither pins nor wires in the router's sight, and each of their shapes
# is a blockage: metal drawn at the rule's width grown by what
# the rule's spacing adds to the layer's (0.21 um on Metal2 to Metal5), with
# its corners cut so that a neighbour off a corner keeps that distance from
# the corner itself, and the rest as drawn. Other nets so keep the rule's
# spacing from the trunk as it is drawn.

# every shape of a net's wire: layer and box, vias by their boxes
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        set origin_x [expr {[$shape xMin] - [$box xMin]}]
        set origin_y [expr {[$shape yMin] - [$box yMin]}]
        foreach via_box [$via getBoxes] {
          lappend found [list [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
            [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]]
        }
      } else {
        lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# nets of the rule taken off their pins with their wires detached, so that
# the router has nothing of them to route, and their shapes blocked. Returns
# what release_trunk undoes.
proc hold_trunk {block rule_name} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    error "no non-default rule $rule_name"
  }
  set held {}
  set blockages {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || min($x1 - $x0, $y1 - $y0) < [$layer_rule getWidth]} {
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        continue
      }
      set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      set corner [expr {int($grow / sqrt(2) / 5) * 5}]
      foreach {gx gy} [list $grow 0 0 $grow $corner $corner] {
        lappend blockages [odb::dbObstruction_create $block $layer \
          [expr {$x0 - $gx}] [expr {$y0 - $gy}] [expr {$x1 + $gx}] [expr {$y1 + $gy}]]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
    }
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net clearGuides
    lappend held [list $net $wire $pins]
  }
  utl::info FLW 990 "trunk held: [llength $held] nets of $rule_name taken off their pins, [llength $blockages] shapes blocked"
  return [list $held $blockages]
}

proc release_trunk {held} {
  lassign $held nets blockages
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach entry $nets {
    lassign $entry net wire pins
    foreach iterm $pins {
      $iterm connect $net
    }
    if {$wire ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
  }
}

# the blocked boxes, as {layer x0 y0 x1 y1} in microns
proc held_boxes {held} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [lindex $held 1] {
    set box [$blockage getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  return $boxes
}
