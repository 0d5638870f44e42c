# Liberty as sign-off reads it: the platform's copy where there is one, else the kit's
proc kit_liberty {view} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  foreach path [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$view.lib \
                  $kit/sg13g2_stdcell/lib/$view.lib $kit/sg13g2_sram/lib/$view.lib] {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no Liberty view $view"
}
