# Each flip-flop that drives an m_axis output, and the port buffer between
# them, is moved beside its pin after global placement, so that the port budget
# covers a short path and the long wire through the channel lies inside the
# cycle from the reorder buffer. A placement region does not serve, because the
# global placer diverges on a region of 18 cells (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column [expr {[$die xMax] - round(($::env(TOP_MARGIN) - 10) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set driver [[$bterm getNet] getFirstOutput]
  set buffers {}
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set flop [$driver getInst]
  if {[string match sg13g2_tie* [[$flop getMaster] getName]]} continue
  if {![[$flop getMaster] isSequential]} {
    error "[$bterm getName] is not driven by a flip-flop through buffers"
  }
  foreach inst [list {*}$buffers $flop] {
    $inst setLocation $column [$pin_box yMin]
  }
  incr moved
}
# the input buffer of m_axis_tready, so that it drives the wire through the
# channel in place of the port's driver
set ready [$block findBTerm m_axis_tready]
set ready_box [[lindex [$ready getBPins] 0] getBBox]
foreach iterm [[$ready getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setLocation $column [$ready_box yMin]
  }
}

# m_axis_tuser[7] is tied low, so the slice has 17 flip-flops
if {$moved != 17} {
  error "expected the 17 flip-flops of the output slice, found $moved"
}
