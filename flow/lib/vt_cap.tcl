# SLVT cap: SLVT cells with setup slack to spare become LVT
# The kit's SLVT and LVT cells share their footprints, so this runs before
# detailed placement with no change of legality. Every SLVT cell whose
# output has VT_SWAP_SLACK of setup slack is swapped; a path through only
# swapped cells slows by well under that.
set block [ord::get_db_block]
set db [ord::get_db]
set threshold [expr {$::env(VT_SWAP_SLACK) * 1e-12}]

estimate_parasitics -placement
set candidates {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
  incr slvt
  set lvt [$db findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL"} continue
  set slack 1.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > $threshold} { lappend candidates [list $inst $lvt] }
}

foreach candidate $candidates {
  lassign $candidate inst lvt
  $inst swapMaster $lvt
}

utl::info FLW 930 [format "SLVT cells: %d of %d (%.1f%%) before, %d swapped to LVT, %.1f%% after." \
  $slvt $cells [expr {100.0 * $slvt / $cells}] [llength $candidates] [expr {100.0 * ($slvt - [llength $candidates]) / $cells}]]
