# Clock tree hooks, sourced before and after clock_tree_synthesis
# Before the tree the stream scan mux's core_clk input is taken off the
# core_clk net. The tree builder took that pin for a macro and delayed it by
# a chain of 12 buffers to the register tree's insertion, so in shift the
# stream registers, which add the stream tree below the mux, were clocked
# 280 ps after the core_clk registers (shift hold -273.8 ps on rx_data and
# removal -206.5 ps on core_rst_n in the second pass). After the tree the pin
# goes back on the net below the register tree's first buffer, so that the
# mux and the stream tree take about the depth of the register tree below it.
# There the worst shift hold after the tree read -27 ps (rx_data); on the
# port's own net the FIFO's synchronizers read -44 ps. The ECO's shift
# session repairs what is left.
set block [ord::get_db_block]
if {![info exists ::stream_mux_pin]} {
  set ::stream_mux_pin [$block findITerm u_rx_clock_mux/u_mux/B1]
  if {$::stream_mux_pin eq "NULL"} { utl::error FLW 940 "No u_rx_clock_mux/u_mux/B1 pin." }
  set net [$::stream_mux_pin getNet]
  if {$net eq "NULL" || [$net getName] ne [[[$block findBTerm core_clk] getNet] getName]} {
    utl::error FLW 941 "u_rx_clock_mux/u_mux/B1 is not on the core_clk port's net."
  }
  $::stream_mux_pin disconnect
  return
}

set root_net [[$block findBTerm core_clk] getNet]
set target $root_net
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set target [[[$iterm getInst] getFirstOutput] getNet]
  }
}
$::stream_mux_pin connect $target
puts "u_rx_clock_mux/u_mux/B1 on [$target getName]"

# After the tree: the constraints again, so that port budgets count from the
# built tree, then the timing repair that SKIP_CTS_REPAIR_TIMING held back
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The flow leaves scan_en free, so that the shift paths between scan flops get
# hold repair on the same tree; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
