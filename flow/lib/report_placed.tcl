# Placed timing in the flow's mode at the slow corner, and the flow's gates
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures {}
set report_file $::env(REPORTS_DIR)/placed_timing.rpt

# constraints as committed
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[string match "*not found*" $line] || [string match "*matches nothing*" $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# unconstrained endpoints
# A forwarded clock's port is a clock source, and a macro's own pins are
# judged by its view, so neither counts here.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_messages [utl::teeStringEnd]
set unconstrained 0
foreach line [lrange [split $setup_messages \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
  incr unconstrained
}
if {$unconstrained} { lappend failures "$unconstrained unconstrained endpoints" }

# macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} { lappend failures "macro [$macro getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$macro getName]] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { incr unconnected }
  }
}
if {$unconnected} { lappend failures "$unconnected supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# timing, mode F at the slow corner
utl::teeFileBegin $report_file
puts "$::env(DESIGN_NAME), placed, mode F, slow corner, 5% OCV, 3% setup uncertainty"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# size
set cells 0
set area 0.0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {^(DFF|SDF|ASYNC)} [$master getName]]} { incr flops }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d, cell area %.1f um2, SLVT %.1f%%, flops %d (scan %d), utilization %.1f%%" \
  $cells $area [expr {100.0 * $slvt / max($cells, 1)}] $flops $scan_flops [expr {100.0 * $placed_area / $core_area}]]
puts [format "summary wns %.1f tns %.1f hold %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
utl::teeFileEnd

foreach failure $failures { utl::warn FLW 920 $failure }
if {[llength $failures]} {
  utl::error FLW 921 "[llength $failures] flow checks failed; see above."
}
