# Hand-off constraints of one mode
# The mode's constraints are read on the final database at the slow corner,
# and written back with each port budget tied to a register (-reference_pin),
# the one nearest the mean clock arrival there, so that the file stands
# without the helper that it sources. The slacks are timed with sign-off's
# recovery, removal and clock-gating checks.
source $::env(PLATFORM_TCL)
source $::env(PROJECT_DIR)/flow/views/libraries.tcl
read_view_libraries $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

write_slacks $::env(VIEW_CORNER) $::env(VIEW_SLACKS)
set sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp -digits 4 $sdc.raw

# The file is written in the kit's units, and it says so, because a reader
# whose first library is in other units would take its numbers in those.
set file [open $sdc.raw]
set text [read $file]
close $file

# write_sdc gives the derates of the library cells in an order that changes
# from one session to the next (two builds of the same database differed in
# cca_top_shift.sdc), so they are sorted by cell. Each line sets its own
# cell, so the order does not change the constraints.
set lines {}
set cell_derates {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells \{([^\}]*)\}\]$} $line -> cell]} {
    lappend cell_derates [list $cell $line]
    continue
  }
  if {[llength $cell_derates]} {
    foreach derate [lsort -index 0 [lsort -index 1 $cell_derates]] {
      lappend lines [lindex $derate 1]
    }
    set cell_derates {}
  }
  lappend lines $line
}
foreach derate [lsort -index 0 [lsort -index 1 $cell_derates]] {
  lappend lines [lindex $derate 1]
}

set file [open $sdc.part w]
puts $file "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts $file [join $lines "\n"]
close $file
file delete $sdc.raw
file rename -force $sdc.part $sdc
