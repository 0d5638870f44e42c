source [file dirname [info script]]/../scripts/kit_liberty.tcl
set level $::env(CHECK_LEVEL)
set views $::env(CHECK_DIR)

proc view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

read_liberty [kit_liberty sg13g2_stdcell_typ_1p20V_25C]
foreach macro $::env(CHECK_MACROS) {
  read_liberty [kit_liberty ${macro}_typ_1p20V_25C]
}
read_verilog [view $views/ldpc_core/ldpc_core.v]
if {$level eq "ldpc_top"} {
  read_verilog [view $views/ldpc_top/ldpc_top.v]
}
link_design $level

# parasitics, the core's once for each copy
read_spef [view $views/$level/$level.spef]
if {$level eq "ldpc_top"} {
  foreach core [get_cells * -filter "ref_name == ldpc_core"] {
    read_spef -path [get_full_name $core] [view $views/ldpc_core/ldpc_core.spef]
  }
}

# constraints of every mode and corner
foreach mode $::env(CHECK_MODES) {
  foreach corner $::env(CHECK_CORNERS) {
    read_sdc [view $views/$level/${level}_${mode}_$corner.sdc]
  }
}
puts "constraints: [llength [all_clocks]] clocks, [llength [get_ports *]] ports"

# timing models, each with a pin for every port, buses and supplies aside
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach mode $::env(CHECK_MODEL_MODES) {
  foreach corner $::env(CHECK_CORNERS) {
    set name ${level}_${mode}_$corner
    read_liberty [view $views/$level/$name.lib]
    set cell [get_lib_cells -quiet $name/$level]
    if {$cell eq ""} {
      error "$name.lib has no cell $level"
    }
    set pins [lmap pin [get_lib_pins $name/$level/*] {get_name $pin}]
    foreach port $ports {
      if {$port ni $pins} {
        error "$name.lib has no pin $port"
      }
    }
    foreach pin $pins {
      if {$pin ni $ports && $pin ni {VDD VSS} && [lsearch -glob $ports "$pin\\\[*"] < 0} {
        error "$name.lib has a pin $pin that $level does not"
      }
    }
    set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
    if {$arcs == 0} {
      error "$name.lib has no timing arcs"
    }
    puts "model: $name, [llength $ports] ports, $arcs arc sets"
  }
}
puts "HANDOFF TIMING VIEWS READ"
