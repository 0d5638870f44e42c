# The detailed router's check of a routed top's clock trunk: the final
# database is routed again with no change, as a metal fix would route it
# (incremental global route, then one pass of the detailed router, with the
# trunk held as flow/ldpc_top/trunk_hold.tcl describes). The trunk meets its
# rule when no marker of the router lies on the trunk's held outline or names
# a trunk net, the router redraws no net, and each trunk net has its own wire
# back once released. With TRUNK_PROBE set, the rule's spacing is widened to
# 2 um first, and the check must fail on it.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "no non-default rule clock_trunk in $::env(ODB_FILE)"
}

# trunk and branch nets, by their rule
set trunk {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] == 0} {
  error "no net carries the rule clock_trunk"
}

source $::env(PROJECT_ROOT)/flow/ldpc_top/trunk_hold.tcl

# every wire and via box of a net, sorted
proc shapes {net} {
  return [lsort [lmap shape [wire_shapes $net] {list [[lindex $shape 0] getName] {*}[lrange $shape 1 end]}]]
}

if {[info exists ::env(TRUNK_PROBE)] && $::env(TRUNK_PROBE) eq "1"} {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [expr {2 * $dbu}]
    }
  }
  puts "probe: the rule clock_trunk takes 2 um spacing"
}

set before {}
set unrouted {}
foreach net [$block getNets] {
  dict set before [$net getName] [shapes $net]
}
foreach name $trunk {
  if {[dict get $before $name] eq ""} {
    lappend unrouted $name
  }
}

set held [hold_trunk $block clock_trunk]
source $::env(PROJECT_ROOT)/flow/ldpc_top/fastroute.tcl
global_route -start_incremental
global_route -end_incremental
set drc $::env(REPORT_FILE).drc
set boxes [held_boxes $held]
file delete $drc
detailed_route -output_drc $drc -droute_end_iter 1 -verbose 1

# one pass of the router: its report holds what it leaves, and the nets it
# redraws show what it mended
if {![file exists $drc]} {
  error "the router wrote no report ($drc)"
}
set handle [open $drc]
set text [read $handle]
close $handle
proc touches {layer x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box box_layer bx0 by0 bx1 by1
    if {$box_layer eq $layer && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}
set markers 0
set on_trunk {}
foreach entry [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
  incr markers
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x0 y0 x1 y1 layer]} {
    error "cannot read the marker: [string trim $entry]"
  }
  set named 0
  set sources {}
  regexp {srcs:([^\n]*)} $entry -> sources
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name in $trunk} {
      set named 1
    }
  }
  if {$named || [touches $layer $x0 $y0 $x1 $y1 $boxes]} {
    lappend on_trunk [regsub -all {\s+} [string trim $entry] { }]
  }
}

# a held net is drawn again if the router gave it shapes; released, each
# must have its own wire back
set redrawn {}
set trunk_redrawn {}
foreach name $trunk {
  if {[shapes [$block findNet $name]] ne ""} {
    lappend trunk_redrawn $name
  }
}
release_trunk $held
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [shapes $net]} {
    continue
  }
  if {$name in $trunk} {
    lappend trunk_redrawn $name
  } else {
    lappend redrawn $name
  }
}
set trunk_redrawn [lsort -unique $trunk_redrawn]

set report [open $::env(REPORT_FILE) w]
puts $report "rule clock_trunk on [llength $trunk] nets: [lsort $trunk]"
puts $report "trunk held as [llength $boxes] blocked shapes"
puts $report "the router's pass on the unchanged database: $markers markers, [llength $on_trunk] on the trunk"
foreach entry $on_trunk {
  puts $report "  $entry"
}
puts $report "nets redrawn: [llength $redrawn] [lrange [lsort $redrawn] 0 19]; trunk nets drawn again or not restored: [llength $trunk_redrawn] $trunk_redrawn"
foreach name $unrouted {
  puts $report "$name has no routed wire"
}
set verdict [expr {[llength $on_trunk] == 0 && [llength $trunk_redrawn] == 0 && [llength $redrawn] == 0
  && [llength $unrouted] == 0 ? "met" : "not met"}]
puts $report "total: $markers markers, [llength $on_trunk] on the trunk, [llength $redrawn] nets redrawn, [llength $trunk_redrawn] trunk nets redrawn, [llength $unrouted] unrouted; rule $verdict"
close $report
if {$verdict ne "met"} {
  puts "trunk check failed ($::env(REPORT_FILE))"
  exit 1
}
puts "trunk check passed: [llength $trunk] nets, no marker, none redrawn"
