source [file dirname [info script]]/../scripts/kit_liberty.tcl
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# One corner per session, because with several loaded the fast model would
# take the slow corner's clock-to-output.
read_liberty [kit_liberty sg13g2_stdcell_$cell_corner]
if {$::env(VIEW_BLOCK_LIB) ne ""} {
  read_liberty $::env(VIEW_BLOCK_LIB)
}
read_db $::env(VIEW_DB)

# memories by master
set memories {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      lappend memories [$master getName]
    }
  }
}
foreach name [lsort -unique $memories] {
  read_liberty [kit_liberty ${name}_$sram_corner]
}

# netlist without the fill and decap cells, which have no signal pin
if {$step eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_OUTPUT)
  if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }
  exit
}

# parasitics of the corner
read_spef [string map [list @CORNER@ $cell_corner] $::env(VIEW_SPEF)]

# constraints of one mode, resolved
if {$step eq "constraints"} {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEW_OUTPUT)

  # The timing model is written from a copy without driving cells, since the
  # clock port's driver would add its delay to every arc.
  set file [open $::env(VIEW_OUTPUT)]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $::env(VIEW_MODEL_SDC) w]
  foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
      puts $file $line
    }
  }
  close $file

  # worst slack of each port and bus, against the budgets as read
  set file [open $::env(VIEW_MARGINS) w]
  puts $file "port direction setup_ns hold_ns"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    dict lappend groups "[regsub {\[[0-9]+\]$} $name {}] $direction" $port
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key name direction
    set ports [dict get $groups $key]
    set worst {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        lappend worst none
      } else {
        lappend worst [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $file "$name $direction [join $worst { }]"
  }
  close $file
  exit
}

# timing model of one mode
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name [file rootname [file tail $::env(VIEW_OUTPUT)]] -cell_name $level $::env(VIEW_OUTPUT)
