# Clock tree hooks, sourced before and after clock_tree_synthesis
# Before the tree the SRAMs' clock pins are taken off their nets, because the
# tree builder would put them on a macro tree of their own, clocked well
# before the registers. After it they are hung back on their register tree,
# the constraints are read again so that port budgets count from the built
# tree, and the timing repair that SKIP_CTS_REPAIR_TIMING held back is run.
if {![info exists ::sram_clocks]} {
  set ::sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend ::sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return
}

foreach entry $::sram_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
