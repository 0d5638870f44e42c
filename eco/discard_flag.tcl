# Release 1.2 on release 1.1's routed top, metal only: spare cells of groups
# 1, 4, 2 and 0 are joined to existing nets and to each other, three existing
# pins change nets and one is tied high. No cell is added, moved, resized or
# removed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/eco/release_check.tcl
check_release $block $::env(PROJECT_ROOT)/doc/spare_table.inc

source $::env(PROJECT_ROOT)/flow/scripts/routed_repair.tcl
set before [pin_snapshot $block]

# The global router follows every edit from here on, and routes the new and
# rewired nets on Metal2 to Metal4 only.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -start_incremental

# An existing net is taken only with the driver and load count that release
# 1.1 gives it, so a rebuild that renamed or restructured it stops here.
proc existing_net {name driver pin loads} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "eco: net $name is missing"
  }
  set found_driver ""
  set found_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found_driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr found_loads
    }
  }
  if {$found_driver ne "$driver/$pin" || $found_loads != $loads} {
    utl::error FLW 981 "eco: net $name is driven by $found_driver with $found_loads loads, not by $driver/$pin with $loads"
  }
  return $net
}

proc cell_pin {inst_name pin master} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 982 "eco: $inst_name is not a $master"
  }
  return [$inst findITerm $pin]
}

# Spares and their ties are held (dont_touch) against repair, so each cell
# that the change uses, and each net that it rewires, is released first.
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

proc attach {inst_name pin master net} {
  set iterm [cell_pin $inst_name $pin $master]
  release [$iterm getInst]
  release [$iterm getNet]
  release $net
  $iterm disconnect
  $iterm connect $net
}

# a spare output gets a net of its own
proc spare_output {inst_name pin master net_name} {
  set iterm [cell_pin $inst_name $pin $master]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 983 "eco: $inst_name/$pin is already connected"
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  release [$iterm getInst]
  $iterm connect $net
  return $net
}

# nets of release 1.1
set address_4 [existing_net _3692_ _7757_ Y 7]
set write_n [existing_net _2181_ _6059_ Y 1]
set read_7 [existing_net _3513_ _7515_ Y 2]
set dropped [existing_net {frames_dropped\[0\]} {u_axis_in.frames_dropped\[0\]$_DFFE_PN0P_} Q 4]
set bits_3_2_zero [existing_net _2189_ _6067_ Y 2]
set not_address_1_low [existing_net _3502_ _7504_ Y 4]
set read_1 [existing_net _3740_ _7810_ Y 2]
set capture_or_idcode [existing_net _3827_ _7922_ Y 8]
set not_capture [existing_net net3089 place3090 X 5]
set shift_state [existing_net {u_tap.state\[2\]} {u_tap.state\[2\]$_DFF_PN0_} Q 6]
set not_shift [existing_net _1609_ _5322_ Y 7]
set flag_leaf [existing_net clknet_leaf_84_clock_top_regs clkbuf_leaf_84_clock_top_regs X 5]
set copy_leaf [existing_net clknet_leaf_49_clock_top_regs clkbuf_leaf_49_clock_top_regs X 6]
set flag_reset [existing_net net3153 place3154 X 5]
set copy_reset [existing_net net3176 place3177 X 6]
set flag_scan_enable [existing_net net3456 place3457 X 7]
set copy_scan_enable [existing_net net3395 place3396 X 6]
set flag_scan_in [existing_net {bist_cycles\[15\]} {u_bist_ctrl.bist_cycles\[15\]$_DFFE_PN0P_} Q 5]
set copy_scan_in [existing_net {reorder_read_data\[13\]} {u_reorder.read_data\[13\]$_DFF_P_} Q 2]

# group 1: the flag, its clear, and read data bit 7
set flag [spare_output spare_1_flop_0 Q sg13g2_sdfrbpq_1 eco_frame_discarded]
set address_4_n [spare_output spare_1_inv_0 Y sg13g2_inv_1 eco_address_4_n]
attach spare_1_inv_0 A sg13g2_inv_1 $address_4
set clear [spare_output spare_1_nor2_0 Y sg13g2_nor2_1 eco_status_clear]
attach spare_1_nor2_0 A sg13g2_nor2_1 $write_n
attach spare_1_nor2_0 B sg13g2_nor2_1 $address_4_n
set clear_n [spare_output spare_1_inv_1 Y sg13g2_inv_1 eco_status_clear_n]
attach spare_1_inv_1 A sg13g2_inv_1 $clear
set hold_n [spare_output spare_1_nand2_0 Y sg13g2_nand2_1 eco_flag_hold_n]
attach spare_1_nand2_0 A sg13g2_nand2_1 $flag
attach spare_1_nand2_0 B sg13g2_nand2_1 $clear_n
set flag_next [spare_output spare_1_nand2_1 Y sg13g2_nand2_1 eco_flag_next]
attach spare_1_nand2_1 B sg13g2_nand2_1 $hold_n
set status_read_7 [spare_output spare_1_mux2_0 X sg13g2_mux2_1 eco_status_read_7]
attach spare_1_mux2_0 S sg13g2_mux2_1 $address_4_n
attach spare_1_mux2_0 A0 sg13g2_mux2_1 $flag
attach _7516_ A sg13g2_nand2_1 $status_read_7
attach _7629_ A1 sg13g2_mux2_1 $status_read_7
attach spare_1_mux2_0 A1 sg13g2_mux2_1 $read_7

# group 4: the copy of frames_dropped[0], and the XNOR that gives no discard
set copy [spare_output spare_4_flop_0 Q sg13g2_sdfrbpq_1 eco_dropped_copy]
attach spare_4_flop_0 D sg13g2_sdfrbpq_1 $dropped
set dropped_n [spare_output spare_4_inv_0 Y sg13g2_inv_1 eco_dropped_n]
attach spare_4_inv_0 A sg13g2_inv_1 $dropped
set discard_n [spare_output spare_4_mux2_0 X sg13g2_mux2_1 eco_discard_n]
attach spare_4_mux2_0 S sg13g2_mux2_1 $copy
attach spare_4_mux2_0 A0 sg13g2_mux2_1 $dropped_n
attach spare_4_mux2_0 A1 sg13g2_mux2_1 $dropped
attach spare_1_nand2_1 A sg13g2_nand2_1 $discard_n
attach spare_1_flop_0 D sg13g2_sdfrbpq_1 $flag_next

# Each flip-flop is reset with the clk domain, clocked by a leaf beside its
# spare group, and stitched after a flip-flop of that leaf: the flag into
# chain 6 and the copy into chain 7, which grow to 2,175.
foreach {cell leaf reset scan_enable scan_in next} [list \
    spare_1_flop_0 $flag_leaf $flag_reset $flag_scan_enable $flag_scan_in {u_bist_ctrl.bist_cycles\[14\]$_DFFE_PN0P_} \
    spare_4_flop_0 $copy_leaf $copy_reset $copy_scan_enable $copy_scan_in {u_reorder.read_data\[11\]$_DFF_P_}] {
  set scan_out [[cell_pin $cell Q sg13g2_sdfrbpq_1] getNet]
  if {[[[cell_pin $next SCD sg13g2_sdfrbpq_1] getNet] getName] ne [$scan_in getName]} {
    utl::error FLW 984 "eco: $next is not stitched after [$scan_in getName]"
  }
  attach $next SCD sg13g2_sdfrbpq_1 $scan_out
  attach $cell SCD sg13g2_sdfrbpq_1 $scan_in
  attach $cell SCE sg13g2_sdfrbpq_1 $scan_enable
  attach $cell RESET_B sg13g2_sdfrbpq_1 $reset
  attach $cell CLK sg13g2_sdfrbpq_1 $leaf
}

# group 2: read data bit 1 gains address 0x01
set bits_3_2 [spare_output spare_2_inv_0 Y sg13g2_inv_1 eco_address_bits_3_2]
attach spare_2_inv_0 A sg13g2_inv_1 $bits_3_2_zero
set address_1 [spare_output spare_2_nor2_0 Y sg13g2_nor2_1 eco_address_1]
attach spare_2_nor2_0 A sg13g2_nor2_1 $not_address_1_low
attach spare_2_nor2_0 B sg13g2_nor2_1 $bits_3_2
set read_1_n [spare_output spare_2_nor2_1 Y sg13g2_nor2_1 eco_read_1_n]
attach spare_2_nor2_1 A sg13g2_nor2_1 $read_1
attach spare_2_nor2_1 B sg13g2_nor2_1 $address_1
set new_read_1 [spare_output spare_2_inv_1 Y sg13g2_inv_1 eco_read_1]
attach spare_2_inv_1 A sg13g2_inv_1 $read_1_n
attach _7811_ A sg13g2_nand2_1 $new_read_1
attach _8137_ A1 sg13g2_mux2_1 $new_read_1

# Read data bit 0 loses address 0x01: the term's input is tied high, by the
# tie that group 1's flip-flops no longer use.
attach _7813_ B1 sg13g2_o21ai_1 [existing_net spare_1_hi_0 spare_1_tie_hi_0 L_HI 1]

# IDCODE version 0x2: the capture term leaves bit 28 and joins bit 29. Bit
# 29's shift term also takes Capture-DR, so that capture wins over shift in
# every state, as in the synthesised RTL, and not only in the one-hot ones.
attach _7923_ B1 sg13g2_a21oi_1 $not_capture
attach _7915_ B1 sg13g2_o21ai_1 $capture_or_idcode
set shift_term [spare_output spare_0_nand2_0 Y sg13g2_nand2_1 eco_tap_shift_or_capture]
attach spare_0_nand2_0 A sg13g2_nand2_1 $shift_state
attach spare_0_nand2_0 B sg13g2_nand2_1 $not_capture
if {[[cell_pin _7915_ A2 sg13g2_o21ai_1] getNet] ne $not_shift} {
  utl::error FLW 984 "eco: _7915_/A2 is not on [$not_shift getName]"
}
attach _7915_ A2 sg13g2_o21ai_1 $shift_term

# Chain lengths as stitching reported them, with each new flip-flop counted
# in the chain whose scan_in port leads to it, so that the scan flush of the
# ECO's netlist checks them.
proc chain_of {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set step 0} {$step < 400} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 975 "eco: [$net getName] has no driver on the way back from [$inst getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdfrbpq* $master]} {
      set net [[$cell findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$cell findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      utl::error FLW 976 "eco: the chain before [$inst getName] passes $master [$cell getName]"
    }
  }
  utl::error FLW 976 "eco: no scan_in port before [$inst getName]"
}

set chains {}
set handle [open $::env(STITCH_LOG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {scan chain (\d+): (\d+) top flip-flops, (\d+) in all, ends at (\S+)} $line -> chain top total end]} {
    dict set chains $chain [list $top $total $end]
  }
}
close $handle
if {[dict size $chains] != 10} {
  utl::error FLW 977 "eco: $::env(STITCH_LOG) gives [dict size $chains] chains, not 10"
}
foreach cell {spare_1_flop_0 spare_4_flop_0} {
  set chain [chain_of [$block findInst $cell]]
  lassign [dict get $chains $chain] top total end
  dict set chains $chain [list [expr {$top + 1}] [expr {$total + 1}] $end]
  utl::info FLW 978 "eco: $cell is in scan chain $chain"
}
dict for {chain entry} $chains {
  lassign $entry top total end
  utl::info FLW 925 "scan chain $chain: $top top flip-flops, $total in all, ends at $end"
}

# the ties of the spares that stay unused are held again
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# the touched nets routed again, with the trunk's rule at the technology's
# spacing, as release 1.1 needs
source $::env(PROJECT_ROOT)/eco/route_step.tcl
eco_route $block $before 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
