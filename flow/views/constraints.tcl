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
set file [open $sdc.part w]
puts $file "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts -nonewline $file $text
close $file
file delete $sdc.raw
file rename -force $sdc.part $sdc
