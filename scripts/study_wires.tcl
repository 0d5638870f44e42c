read_db $::env(STUDY_ODB)
set block [ord::get_db_block]

set stream [open $::env(STUDY_NETS)]
set names [lsort -unique [split [string trim [read $stream]] \n]]
close $stream
foreach name $names {
  # the database keeps the brackets of a net named from a register escaped
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in $::env(STUDY_ODB)"
  }
  if {[$net getWire] eq "NULL"} {
    error "net $name has no routed wire"
  }
  report_wire_length -net $name -detailed_route
}
