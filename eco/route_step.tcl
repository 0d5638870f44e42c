# The routing step of a metal fix on a routed top: the nets whose pins
# changed lose their wires and are routed again, globally and then in detail.
# On release 1.1 (relax 1 or 0) each net of the clock trunk keeps its own wire
# aside, detached, and gets it back afterwards (the router writes those nets
# back with other widths at their tapers and without the clock port's first
# segment); with relax 1 the trunk's rule takes the technology's spacing
# while the router runs, since it read as broken spacing beside the routed
# repair's wires. On release 1.3 (relax hold) the trunk is held off the
# router and blocked at its drawn outline grown by its rule's spacing
# (flow/ldpc_top/trunk_hold.tcl), which make top-trunk-check runs on the
# unchanged top.
# global_route -start_incremental must have been called before the edits.
proc eco_route {block before relax} {
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  utl::info FLW 985 "eco: [llength $touched] nets touched: [lsort $touched]"

  unroute_changed $block $before
  global_route -end_incremental

  if {$relax eq "hold"} {
    source $::env(PROJECT_ROOT)/flow/ldpc_top/trunk_hold.tcl
    set held [hold_trunk $block clock_trunk]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    release_trunk $held
    eco_route_checks
    return
  }
  set tech [[ord::get_db] getTech]
  set rule_spacing {}
  if {$relax} {
    foreach rule [$block getNonDefaultRules] {
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
          lappend rule_spacing $layer_rule [$layer_rule getSpacing]
          $layer_rule setSpacing [$layer getSpacing]
        }
      }
    }
  }
  set kept_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend kept_wires $net $wire
  }
  utl::info FLW 987 "eco: [expr {[llength $kept_wires] / 2}] wires of the clock trunk kept aside"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  foreach {net wire} $kept_wires {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }
  foreach {layer_rule spacing} $rule_spacing {
    $layer_rule setSpacing $spacing
  }
  eco_route_checks
}

# the router's markers, unrouted nets and antenna violations stop the fix
proc eco_route_checks {} {
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  if {$markers > 0} {
    utl::error FLW 989 "eco: the router leaves $markers markers"
  }
  if {![design_is_routed]} {
    utl::error FLW 986 "eco: nets are left unrouted"
  }
  # a diode would be a new cell, so the change must route clean of antennas
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
  if {$antenna_nets > 0} {
    utl::error FLW 979 "eco: $antenna_nets nets break an antenna rule, and the change may add no diode"
  }
}
