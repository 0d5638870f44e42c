foreach name {POWER_DESIGN POWER_NETLISTS POWER_LIBERTY POWER_SPEF POWER_SDC POWER_MODE POWER_RATES POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out $::env(POWER_OUT)
proc need_file {path} {
  if {![file readable $path]} {
    error "$path is missing"
  }
}

# design, parasitics and constraints, as in the estimate of the peak
foreach path [concat $::env(POWER_LIBERTY) $::env(POWER_NETLISTS) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_RATES)] {
  need_file $path
}
foreach path $::env(POWER_LIBERTY) {
  read_liberty $path
}
foreach path $::env(POWER_NETLISTS) {
  read_verilog $path
}
link_design $::env(POWER_DESIGN)
read_spef $::env(POWER_SPEF)
set ::SIGNOFF_MODE $::env(POWER_MODE)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# rates of the gate-level run, toggles a second and share of time high
# The annotation loop at the end of sign-off's file is not run, so that the
# rates can be given to a part of the pins.
set stream [open $::env(POWER_RATES)]
while {[gets $stream line] >= 0} {
  if {![string match "set *" $line]} {
    continue
  }
  if {![regexp {^set "?::so::activity\((.+)\)"? \{(\S+) (\S+)\}$} $line -> name toggles high]} {
    error "unparsed rate: $line"
  }
  set rate([subst -nocommands -novariables $name]) [list $toggles $high]
}
close $stream
if {[array size rate] == 0} {
  error "$::env(POWER_RATES) holds no rate"
}

# With POWER_KEEP, only the pins that the RTL simulation annotated (the
# report of power_peak.tcl) take their rate, and sta propagates the rest.
set kept 0
if {[info exists ::env(POWER_KEEP)] && $::env(POWER_KEEP) ne ""} {
  need_file $::env(POWER_KEEP)
  set stream [open $::env(POWER_KEEP)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*vcd (\S+)$} $line -> name]} {
      set keep([string map {\\ {} / .} $name]) 1
    }
  }
  close $stream
  set kept [array size keep]
  if {$kept == 0} {
    error "$::env(POWER_KEEP) lists no annotated pin"
  }
}

set given 0
set matched 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![info exists rate($name)]} {
      continue
    }
    incr matched
    if {$kept && ![info exists keep($name)]} {
      continue
    }
    $setter $object {*}$rate($name)
    incr given
  }
}
puts [format "power_rates: %d of %d rates name a pin, %d pins take theirs" $matched [array size rate] $given]
if {$matched < [array size rate]} {
  error "[expr {[array size rate] - $matched}] rates name no pin of $::env(POWER_DESIGN)"
}
if {$kept && $given < $kept} {
  error "[expr {$kept - $given}] of the $kept pins of $::env(POWER_KEEP) have no rate"
}

report_power -digits 4
report_power -format json -digits 6 > $out.json
