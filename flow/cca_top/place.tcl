# cca_top after global placement
source $::env(PROJECT_DIR)/flow/lib/scan_stitch.tcl

# clock mux and core_clk scan mux at the middle of core_clk's sinks
# The tree builder moves the scan mux, which drives the tree, to the middle
# of its sinks' bounding box. In the fifth pass it moved it from beside the
# glitch-free mux (where this step had put both) to the die's centre, 160 um
# away, and that wire with two repair buffers took 135 ps of the 600 ps
# insertion that core_clk is allowed from the glitch-free mux. Both now go
# to the middle of the sinks, the mux's three cells in a row west of the
# scan mux, and detailed placement makes them legal.
set block [ord::get_db_block]
set scan_mux [$block findInst u_clock_ctrl/u_core_scan_mux/u_mux]
if {$scan_mux eq "NULL"} { utl::error FLW 940 "No u_clock_ctrl/u_core_scan_mux/u_mux." }
set sinks {}
foreach iterm [[[$scan_mux findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  lappend sinks [list $x $y]
}
if {![llength $sinks]} { utl::error FLW 942 "The core_clk scan mux drives no sink." }
set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
set mux_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set mux_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
$scan_mux setLocation $mux_x $mux_y
puts [format "%s at %.2f %.2f, the middle of %d sinks" [$scan_mux getName] \
  [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y] [llength $sinks]]
set x $mux_x
foreach name {u_or u_icg_fast u_icg_eco} {
  set inst [$block findInst u_clock_ctrl/u_clock_mux/$name]
  if {$inst eq "NULL"} { utl::error FLW 941 "No u_clock_ctrl/u_clock_mux/$name." }
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $mux_y
  puts [format "%s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $mux_y]]
}

source $::env(PROJECT_DIR)/flow/lib/spares.tcl
