# Each net that the ECO made or rewired, with its routed length, the farthest
# load from its driver, and the worst slew at its loads at the slow corner on
# the flow's extraction, against the Liberty limit of the driver's pin.
read_db $::env(ECO_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/scripts/kit_liberty.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_corners slow
read_liberty -corner slow [kit_liberty sg13g2_stdcell_slow_1p08V_125C]
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty -corner slow [kit_liberty ${name}_slow_1p08V_125C]
}
read_liberty -corner slow $::env(ABSTRACT_DIR)/ldpc_core_slow.lib
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/sdc/ldpc_top.sdc
read_spef $::env(ECO_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the touched nets, as the ECO's log lists them
set handle [open $::env(ECO_LOG)]
set touched {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {FLW-0985\] eco: \d+ nets touched: (.*)$} $line -> touched]} {
    break
  }
}
close $handle
if {[llength $touched] == 0} {
  error "$::env(ECO_LOG) lists no touched net"
}
set nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    lappend nets $net
  }
}

# every output pin of the kit's cells has the library's default limit
set handle [open [kit_liberty sg13g2_stdcell_slow_1p08V_125C]]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $handle] -> limit
close $handle

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-34s %-30s %5s %9s %9s %9s %9s" net driver loads "wire um" "reach um" "slew ns" "limit ns"]
foreach net $nets {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set reach 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    incr loads
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
    }
  }
  set slew 0.0
  foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  puts $out [format "%-34s %-30s %5d %9.1f %9.1f %9.3f %9s" [$net getName] \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $loads [expr {double($length) / $dbu}] \
    [expr {double($reach) / $dbu}] $slew $limit]
}
close $out
