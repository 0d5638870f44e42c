# clk trunk from the corner pin east along the south margin and up the spine,
# to a split below u_reorder's keep-out that feeds the cores and the top's tree
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [$db findMaster sg13g2_buf_16]
set root_master [$db findMaster sg13g2_buf_8]

# the root net of a port, past the port buffer if there is one
proc port_clock_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# placed on the site grid in the orientation of the row that holds the point
# The fixed roots are not legalized, and a wrong orientation would put their
# supply pins on the other rail.
proc place_at {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + int(($x - [$box xMin]) / $site_width) * $site_width}]
      set y [$box yMin]
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] placed pin_x pin_y

# trunk path: along the middle of the south margin's rows, then up the spine
set margin_y [expr {$::env(TOP_MARGIN) * $dbu / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set reorder [$block findInst u_reorder.u_macro]
if {$reorder eq "NULL"} {
  utl::error FLW 931 "u_reorder.u_macro is missing"
}
set split_y [expr {[[$reorder getBBox] yMin] - 30 * $dbu}]
set east_length [expr {$centre_x - $pin_x}]
set path_length [expr {$east_length + $split_y - $margin_y}]
set step_limit [expr {800 * $dbu}]
set steps [expr {int(ceil(double($path_length) / $step_limit))}]

# buffers at equal steps, the first beside the pin and the last at the split
set net $clock_net
set trunk_nets [list $net]
# each buffer drives a net of another name, since a verilog netlist cannot hold a cell and a net of one name
for {set step 0} {$step <= $steps} {incr step} {
  set distance [expr {double($path_length) * $step / $steps}]
  if {$distance <= $east_length} {
    set x [expr {$pin_x + $distance}]
    set y $margin_y
  } else {
    set x $centre_x
    set y [expr {$margin_y + $distance - $east_length}]
  }
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$step"]
  place_at $buffer $x $y
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_wire_$step"]
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  lappend trunk_nets $net
}
set split_net $net
utl::info FLW 932 "clock trunk: [expr {$steps + 1}] buffers, [expr {$path_length / $steps / $dbu}] um apart"

# one branch for each core's clk pin
set branch_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "ldpc_core"} {
    continue
  }
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $trunk_master "clock_branch_$name"]
  place_at $buffer $centre_x $split_y
  [$buffer findITerm A] connect $split_net
  set net [odb::dbNet_create $block "clock_branch_wire_$name"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend branch_nets $net
}
if {[llength $branch_nets] != 4} {
  utl::error FLW 933 "found [llength $branch_nets] core clk pins on clk, not 4"
}

# The memories' clock pins leave the tree now and are hung on their capture
# registers' leaf nets after it is built.
set memory_pins 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [string match *CLK [[$iterm getMTerm] getName]]} {
    $iterm disconnect
    incr memory_pins
  }
}

# The top's sinks share one feed buffer at the split, so that the delay that
# matches them to the cores sits on their common path. The output slice in the
# east margin gets a separate branch from the feed, through the channel between
# u_core3 and u_core2, with a buffer at the channel's mouth, since the channel
# holds no cells. Its root is fixed for the same reason as the top's root below.
set feed [odb::dbInst_create $block $trunk_master clock_top_feed]
place_at $feed $centre_x $split_y
[$feed findITerm A] connect $split_net
set feed_net [odb::dbNet_create $block clock_top_feed_wire]
$feed_net setSigType CLOCK
[$feed findITerm X] connect $feed_net
lappend branch_nets $feed_net
set slice_edge [expr {[$die xMax] - $::env(TOP_MARGIN) * $dbu}]
set slice_sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$x >= $slice_edge} {
    lappend slice_sinks $iterm
  }
}
set channel_y [expr {([[[$block findInst u_core3] getBBox] yMax] + [[[$block findInst u_core2] getBBox] yMin]) / 2}]
set mouth_x [expr {[[[$block findInst u_core3] getBBox] xMin] - 10 * $dbu}]
set buffer [odb::dbInst_create $block $trunk_master clock_branch_slice]
place_at $buffer $centre_x $split_y
[$buffer findITerm A] connect $feed_net
set net [odb::dbNet_create $block clock_branch_slice_wire]
$net setSigType CLOCK
[$buffer findITerm X] connect $net
lappend branch_nets $net
set buffer [odb::dbInst_create $block $trunk_master clock_branch_slice_mouth]
place_at $buffer $mouth_x $channel_y
[$buffer findITerm A] connect $net
set net [odb::dbNet_create $block clock_branch_slice_mouth_wire]
$net setSigType CLOCK
[$buffer findITerm X] connect $net
lappend branch_nets $net
set slice_root [odb::dbInst_create $block $root_master clock_slice_root]
place_at $slice_root [expr {$slice_edge + 10 * $dbu}] $channel_y
$slice_root setPlacementStatus FIRM
[$slice_root findITerm A] connect $net
set slice_net [odb::dbNet_create $block clock_slice]
$slice_net setSigType CLOCK
[$slice_root findITerm X] connect $slice_net
foreach iterm $slice_sinks {
  $iterm disconnect
  $iterm connect $slice_net
}
utl::info FLW 935 "[llength $slice_sinks] sinks of the output slice on their own branch"

# The rest hang on a root buffer beside the feed. It is fixed, or the tree
# builder clones it for distant groups of sinks.
set root [odb::dbInst_create $block $root_master clock_top_root]
place_at $root [expr {$centre_x + 10 * $dbu}] $split_y
$root setPlacementStatus FIRM
[$root findITerm A] connect $feed_net
set top_net [odb::dbNet_create $block clock_top]
$top_net setSigType CLOCK
[$root findITerm X] connect $top_net
set top_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq [$block findInst clock_trunk_0]} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_net
  incr top_sinks
}
utl::info FLW 934 "$top_sinks top sinks below the split, $memory_pins memory clock pins held back"

# ring_clk gets a root of its own beside its pin, where its tree is later
# delayed to the latency of clk, since the two are in phase in shift.
set ring_net [port_clock_net ring_clk]
lassign [[$block findBTerm ring_clk] getFirstPinLocation] placed ring_x ring_y
set ring_root [odb::dbInst_create $block $root_master clock_ring_root]
place_at $ring_root $ring_x $margin_y
$ring_root setPlacementStatus FIRM
set ring_sinks [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
[$ring_root findITerm A] connect $ring_net
set ring_tree [odb::dbNet_create $block clock_ring]
$ring_tree setSigType CLOCK
[$ring_root findITerm X] connect $ring_tree
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $ring_tree
}

# Trunk and branches are on 1 um wide wire, and nothing may buffer them again.
# The root of the top's tree is held too, or the tree builder removes it and
# tries to hang the top's sinks on the split.
create_ndr -name clock_trunk \
  -width {Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 1.64} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64}
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]]
      || [$inst getName] in {clock_top_feed clock_top_root clock_slice_root clock_ring_root}} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# trees below the split, for ring_clk and tck, and below every clock gate
set tree_nets [list clock_top clock_slice clock_ring [[port_clock_net tck] getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Clock net repair is left out, because it would buffer the held branch
# through the channel, which has no room for cells. Clusters of at most 8
# registers within 60 um start at sg13g2_buf_2, as in the core, and every
# buffer is then sized by its load and wire after the tree is built.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 60 -sink_clustering_buffer sg13g2_buf_2 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -dont_use_dummy_load -clk_nets $tree_nets]
