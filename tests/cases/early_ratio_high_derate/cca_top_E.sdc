# Bad case for scripts/early_ratio.sh: the partition's views get 0.93 at FF,
# above the bound that the partition's early paths allow (0.95 x 0.9275 in
# run radio-early-9), so the check must fail on FF.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set radio_views [get_lib_cells -quiet */cca_radio]
if {[llength $radio_views]} {
  set radio_early 1.0
  foreach view $radio_views {
    set view_library [get_name [get_property $view library]]
    set view_derates {slow 0.87 typical 0.87 fast 0.93}
    if {[regexp {_(slow|typical|fast)$} $view_library -> view_corner]} {
      set view_derate [dict get $view_derates $view_corner]
    } else {
      set view_derate [tcl::mathfunc::min {*}[dict values $view_derates]]
    }
    set radio_early [expr {min($radio_early, $view_derate)}]
  }
  set_timing_derate -cell_delay -early $radio_early $radio_views
}
