# pin rows by side, in data-flow order, placed on the routing tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set margin $::env(TOP_MARGIN)
set core_height [expr {double([[[ord::get_db] findMaster ldpc_core] getHeight]) / $dbu}]
set spine_centre [expr {$die_width / 2}]
set channel_centre [expr {$margin + $core_height + $::env(TOP_CHANNEL) / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        lappend bits $name
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# ports of one side in a row from first, stepping by pitch along the edge, on
# vertical layers at the north and south edges
proc place_row {side names first pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $first
  foreach name $names {
    switch $side {
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {double([$die yMax]) / $dbu}]] -pin_size {0.2 1.0} -force_to_die_boundary
      }
      south {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
      }
      east {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {double([$die xMax]) / $dbu}] $y] -pin_size {1.0 0.2} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# clock and reset at the southwest corner, where the trunk starts
place_row south [port_names {clk rst_n}] [expr {$margin + 10}] 10

# input stream over the north end of the spine
set stream_in [port_names {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready}]
set pitch 8
place_row north $stream_in [expr {$spine_centre - $pitch * [llength $stream_in] / 2}] $pitch

# output stream at the east end of the channel between u_core2 and u_core3
set stream_out [port_names {m_axis_tdata m_axis_tuser m_axis_tvalid m_axis_tlast m_axis_tready}]
set pitch 4
place_row east $stream_out [expr {$channel_centre - $pitch * [llength $stream_out] / 2}] $pitch

# scan, ring and TAP along the south end of the spine
set south [port_names {scan_mode scan_en scan_in scan_out ring_clk ring_rst_n ring_in_data ring_in_mark \
                       ring_out_data ring_out_mark tck trst_n tms tdi tdo tdo_en}]
set pitch 8
place_row south $south [expr {$spine_centre - $pitch * [llength $south] / 2}] $pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place"
  }
}
