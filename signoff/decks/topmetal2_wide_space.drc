# the kit's TM2.bR: space of TopMetal2 lines, where at least one is wider than
# 5.0 um and the parallel run is more than 50.0 um, at least 5.0 um (not
# inside IND); wide against wide and any line against a wide one
source($input, $top_cell)
report("TopMetal2 wide-line space", $report)
deep

topmetal2 = polygons(134, 0)
wide = topmetal2.not(polygons(27, 0)).sized(-2.5.um).sized(2.5.um)
run = projection_limits(50.001.um, nil)
(wide.space(5.0.um, run) + topmetal2.sep(wide, 5.0.um, run)).output("TM2.bR",
  "space of TopMetal2 lines, one wider than 5.0 um, over a run of more than 50.0 um, under 5.0 um")
