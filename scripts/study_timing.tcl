set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set check [dict get {slow max fast min} $corner]
set output [open $::env(STUDY_REPORT) w]
foreach line $lines {
  puts $output "load $line"
}
puts $output "period [get_property [get_clocks clk] period]"

# every constrained endpoint, its worst path only
set count 0
foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set start [get_property $end startpoint]
  set start_clock [get_property $end startpoint_clock]
  set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
  puts $output [format "endpoint %s %.4f %s %s %s" [string map {" " _} [$end check_role]] $slack \
    [get_full_name [get_property $end endpoint]] [get_full_name $start] $start_clock]
  incr count
}
puts $output "endpoints $count"

# Each memory's read data is captured by one register at its pins, so the
# worst path through its data outputs is its read capture.
foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  set outputs [get_pins -quiet -of_objects $memory -filter "direction == output"]
  set outputs [lsearch -all -inline -glob [lmap pin $outputs {get_full_name $pin}] *_DOUT*]
  if {![llength $outputs]} {
    error "[get_full_name $memory] has no data outputs"
  }
  set worst ""
  foreach end [find_timing_paths -path_delay $check -through [get_pins $outputs] -group_path_count 1] {
    set worst $end
  }
  if {$worst eq ""} {
    puts $output "memory_read [get_full_name $memory] [get_property $memory ref_name] none"
    continue
  }
  puts $output [format "memory_read %s %s %.4f %s %s" [get_full_name $memory] [get_property $memory ref_name] \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# named paths in full, with the nets of their stages
# A path starts at a port or at its register's or memory's instance, since
# -from takes a clock pin but not the output that the endpoint list names.
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}
proc start_of {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_cells -of_objects [get_pins $name]]
}
if {[info exists ::env(STUDY_PATHS)]} {
  set stream [open $::env(STUDY_PATHS)]
  set wanted [split [string trim [read $stream]] \n]
  close $stream
  foreach request $wanted {
    lassign $request class from to
    set ends [find_timing_paths -path_delay $check -from [start_of $from] -to [pin_or_port $to] -group_path_count 1]
    if {![llength $ends] || [lindex $ends 0] eq "NULL"} {
      error "no path from $from to $to"
    }
    set end [lindex $ends 0]
    puts $output "path $class [format %.4f [get_property $end slack]] $from $to"
    foreach pin [[$end path] pins] {
      if {$pin eq "NULL"} {
        continue
      }
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
          puts $output "net $class [get_full_name $net]"
        }
      }
    }
    sta::redirect_string_begin
    report_checks -path_delay $check -from [start_of $from] -to [pin_or_port $to] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      puts $output "report $class $line"
    }
  }
}
puts $output "end"
close $output
