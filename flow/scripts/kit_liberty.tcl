# Cells' Liberty as sign-off reads it, the platform's copy. The platform's
# copies of two memories write a max_capacitance in farads, which stops repair,
# so memories' views are the kit's, with the same tables.
proc kit_liberty {view} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set paths [list $kit/sg13g2_stdcell/lib/$view.lib $kit/sg13g2_sram/lib/$view.lib]
  if {[string match sg13g2_stdcell_* $view]} {
    set paths [linsert $paths 0 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$view.lib]
  }
  foreach path $paths {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no Liberty view $view"
}
