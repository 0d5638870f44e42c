source [file dirname [info script]]/../scripts/kit_liberty.tcl
set views $::env(CHECK_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty [kit_liberty sg13g2_stdcell_typ_1p20V_25C]
foreach macro $::env(CHECK_MACROS) {
  read_liberty [kit_liberty ${macro}_typ_1p20V_25C]
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(CHECK_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set abstract_lef $views/ldpc_top/ldpc_top.lef
if {![file exists $abstract_lef] || [file size $abstract_lef] == 0} {
  error "$abstract_lef is missing or empty"
}
read_lef $abstract_lef

# abstract: a block with an antenna model on every signal pin
set library [lindex [[ord::get_db] getLibs] end]
set abstract [$library findMaster ldpc_top]
if {$abstract eq "NULL" || [$abstract getType] ne "BLOCK"} {
  error "$abstract_lef holds no block ldpc_top"
}
set lef_pins {}
foreach mterm [$abstract getMTerms] {
  lappend lef_pins [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![$mterm hasDefaultAntennaModel]} {
    error "pin [$mterm getName] of $abstract_lef has no antenna gate area"
  }
}
puts "abstract: ldpc_top [$abstract getWidth] by [$abstract getHeight] dbu, [llength $lef_pins] pins"

# netlists: the top with the core's module linked in
foreach netlist [list $views/ldpc_core/ldpc_core.v $views/ldpc_top/ldpc_top.v] {
  if {![file exists $netlist] || [file size $netlist] == 0} {
    error "$netlist is missing or empty"
  }
  read_verilog $netlist
}
link_design ldpc_top
set block [ord::get_db_block]

set core_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/} [$inst getName] -> parent]} {
    dict incr core_cells $parent
  }
}
if {[dict size $core_cells] != 4 || [llength [lsort -unique [dict values $core_cells]]] != 1} {
  error "expected four equal copies of ldpc_core, found $core_cells"
}
puts "netlist: [llength [$block getInsts]] instances, ldpc_core in [dict keys $core_cells] with [lindex [dict values $core_cells] 0] each"

set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set signal_pins [lmap mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]
if {[lsort $signal_ports] ne [lsort $signal_pins]} {
  error "the netlist's ports and the abstract's signal pins differ"
}
puts "HANDOFF LAYOUT VIEWS READ"
