# The routed top is repaired with its extracted parasitics at every corner,
# and only what the repair touched is routed again. In release 1.1's first
# clean run, repair at global route left a wire buffer driving 13 mux selects
# against the kit's fanout limit of 8, and hold at the memories' data inputs
# read +0.019 ns in the flow and -0.003 ns at sign-off, whose extraction
# differs. ORFS drops the flow's margins in the routing stage, so the hold
# margin is set again here. Hold in shift is repaired as after the tree.
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/scripts/routed_repair.tcl
set ::env(HOLD_SLACK_MARGIN) 0.05
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Drivers that the extraction shows weak are made stronger before repair,
# because a buffer that repair puts on a routed net is sized as if its new
# net had no wire: in release 1.3's first run, repair put five sg13g2_buf_1
# on the spine's 1.7 mm channel crossings (524 fF, 3.4 ns of slew). Each
# buffer or inverter that drives a slew violation (with the margin) goes up
# two sizes, and one that drives more than 350 fF of data net becomes
# sg13g2_buf_16 or sg13g2_inv_16 (the crossings' sg13g2_buf_8 read 0.76 to
# 0.80 ns at sign-off, sg13g2_buf_16 0.63 to 0.67 ns). Every change is
# routed in the one pass below: a loop of sizing and routing rounds left
# 7,277 Metal2 areas under the minimum (release 1.3, trial 5). Repair leaves
# the nets of over 350 fF alone, since on them it put sg13g2_buf_1 again
# (trial 6: 2.58 ns of slew).
set ladder {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16
  sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_8
  sg13g2_inv_4 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_16}

# data drivers of violations within the margin: instance, 1 where it drives
# over 350 fF
proc weak_drivers {block} {
  set_max_transition [expr {0.75 * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
  set_max_capacitance 0.35 [current_design]
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  source $::env(LEVEL_SDC_FILE)
  set drivers {}
  set heavy 0
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set heavy 0
    } elseif {[string match "max capacitance*" $line]} {
      set heavy 1
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL"} continue
      set output [$inst findITerm [get_property $driver lib_pin_name]]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      if {![dict exists $drivers $inst] || $heavy} {
        dict set drivers $inst $heavy
      }
    }
  }
  return $drivers
}

# data buffers whose net spans over 1 mm (half-perimeter of its pins): the
# channel crossings, about 1.7 mm. A buffer's net can lengthen when routed
# again, as two sg13g2_buf_8 did to 464 fF and 0.82 ns (trial 9), so these
# are sg13g2_buf_16 before and after repair, whatever the extraction reads.
proc long_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {!$placed} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span > 1000} {
      lappend found $inst
    }
  }
  return $found
}

set before [pin_snapshot $block]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set stronger 0
set held {}
dict for {inst heavy} [weak_drivers $block] {
  set master [[$inst getMaster] getName]
  if {$heavy} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 1
        lappend held [$iterm getNet]
      }
    }
  }
  if {[$inst isFixed] || ![dict exists $ladder $master]} {
    utl::warn FLW 964 "routed check: [$inst getName] ($master) drives a violation and is not sized here"
    continue
  }
  set target [expr {$heavy ? [regsub {_\d+$} $master {_16}] : [dict get $ladder $master]}]
  if {$target ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr stronger
  }
}
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [long_buffers $block] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    $inst swapMaster $strongest
    incr stronger
  }
  set net [[$inst findITerm X] getNet]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 965 "routed check: $stronger drivers made stronger before repair, [llength $held] nets of over 350 fF or 1 mm held"
repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(PROJECT_ROOT)/flow/ldpc_top/shift_hold.tcl
foreach net $held {
  $net setDoNotTouch 0
}
swap_memory_drivers $block $before

# The buffers that repair_design added have no extraction yet: a new
# sg13g2_buf_1 fanout buffer gave its eight loads 1.05 ns, 340 um away
# (trial 7), and two sg13g2_buf_8 drove 1.7 mm crossings at 0.82 ns once
# routed again (trial 9). Each starts at sg13g2_buf_4, and every buffer on a net of over
# 1 mm becomes sg13g2_buf_16 again, before the one routing pass. Hold
# buffers keep their size.
set resized 0
set least [[ord::get_db] findMaster sg13g2_buf_4]
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] || ![regexp {^(wire|fanout|load_slew|split|rebuffer)\d+$} [$inst getName]]} continue
  lappend added $inst
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $least
    incr resized
  }
}
foreach inst [long_buffers $block] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    $inst swapMaster $strongest
    incr resized
  }
}
utl::info FLW 966 "routed check: $resized buffers made stronger after repair ([llength $added] added by it)"
detailed_placement
check_placement -verbose
route_changed $block $before

# what is left, on a fresh extraction, for the log
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set left [lmap inst [dict keys [weak_drivers $block]] {$inst getName}]
utl::info FLW 963 "routed check after repair: [llength $left] drivers of a violation within the margin or of over 350 fF: $left"
