# The detailed router's check of a routed top's clock trunk: the final
# database is routed again with no change, as a metal fix would route it
# (incremental global route, then detailed route), and the router's markers
# on the unchanged database (its first report) and the nets that it redraws
# are listed. The trunk meets its rule when no marker names a trunk net and
# no trunk net is redrawn. With TRUNK_PROBE set, the rule's spacing is
# widened to 2 um first, and the check must fail on it.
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

# every wire and via of a net, sorted
proc shapes {net} {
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
        lappend found "[[$shape getTechVia] getName] [$shape xMin] [$shape yMin]"
      } else {
        lappend found "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $found]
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

source $::env(PROJECT_ROOT)/flow/ldpc_top/fastroute.tcl
global_route -start_incremental
global_route -end_incremental
set drc $::env(REPORT_FILE).drc
detailed_route -output_drc $drc -drc_report_iter_step 1 -verbose 1

# the first report holds the markers on the unchanged database
if {![file exists $drc-1.rpt]} {
  error "the router wrote no first report ($drc-1.rpt)"
}
set handle [open $drc-1.rpt]
set text [read $handle]
close $handle
set markers 0
set on_trunk {}
foreach entry [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
  incr markers
  set sources {}
  regexp {srcs:([^\n]*)} $entry -> sources
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name in $trunk} {
      lappend on_trunk [regsub -all {\s+} [string trim $entry] { }]
      break
    }
  }
}

set redrawn {}
set trunk_redrawn {}
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [shapes $net]} {
    lappend redrawn [$net getName]
    if {[$net getName] in $trunk} {
      lappend trunk_redrawn [$net getName]
    }
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "rule clock_trunk on [llength $trunk] nets: [lsort $trunk]"
puts $report "the router's first report on the unchanged database: $markers markers, [llength $on_trunk] on trunk nets"
foreach entry $on_trunk {
  puts $report "  $entry"
}
puts $report "nets redrawn: [llength $redrawn], of them trunk nets: [llength $trunk_redrawn] [lsort $trunk_redrawn]"
foreach name $unrouted {
  puts $report "$name has no routed wire"
}
set verdict [expr {[llength $on_trunk] == 0 && [llength $trunk_redrawn] == 0 && [llength $unrouted] == 0 ? "met" : "not met"}]
puts $report "total: $markers markers, [llength $on_trunk] on trunk nets, [llength $trunk_redrawn] trunk nets redrawn, [llength $unrouted] unrouted; rule $verdict"
close $report
if {$verdict ne "met"} {
  puts "trunk check failed ($::env(REPORT_FILE))"
  exit 1
}
puts "trunk check passed: [llength $trunk] nets, no marker, none redrawn"
