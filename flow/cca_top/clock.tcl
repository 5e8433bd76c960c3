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

# register tree leaves of core_clk
# The leaves are the nets below the root that clock registers directly.
# Only the tree builder's own buffers are followed, so the trees behind the
# clock gates stay out.
set block [ord::get_db_block]
set root_net [[$block findITerm u_clock_ctrl/u_core_scan_mux/u_mux/Y] getNet]
set leaves {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[$iterm isClocked]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers} {
    lappend leaves [list $net [[$net getFirstOutput] getInst]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 930 "The core_clk tree from [$root_net getName] has no register leaves."
}

# SRAM clock pins on the nearest leaf
# Hung on the root, the SRAMs would be clocked a whole tree ahead of the
# registers that they talk to.
foreach entry $::sram_clocks {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# cfg_clk divider at the end of the root's delay chain
# The tree builder delays the whole register tree by a chain of buffers at
# its root to meet the partitions' own insertion. As a leaf the divider would
# start the cfg_clk tree a whole tree late (550 ps behind the core_clk
# registers that exchange data with cfg_clk every cycle), and on the root
# 170 ps early. At the chain's end the divider and the cfg_clk tree take
# about the depth of the register tree below it.
set chain_end $root_net
set chain_length 0
while {1} {
  set next ""
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {$next eq ""} break
  set chain_end $next
  incr chain_length
}
set divider_input [$block findITerm u_clock_ctrl/u_cfg_div_buf/u_buf/A]
set driver [[$divider_input getNet] getFirstOutput]
while {![[[$driver getInst] getMaster] isSequential]} {
  set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    utl::error FLW 931 "No single path from the cfg_clk buffer back to the divider at [[$driver getInst] getName]."
  }
  set driver [[[lindex $inputs 0] getNet] getFirstOutput]
}
set divider [$driver getInst]
foreach iterm [$divider getITerms] {
  if {[$iterm isClocked]} {
    puts "[$divider getName]/[[$iterm getMTerm] getName] moved from [[$iterm getNet] getName] to [$chain_end getName]"
    $iterm connect $chain_end
    set divider_clock "[$divider getName]/[[$iterm getMTerm] getName]"
  }
}

# divider clock buffer
# The divider stays where placement put it, 120 um from the chain's end in
# the second pass, and that bare wire gave its clock pin a 101.7 ps edge
# against the 60 ps clock slew limit. A buffer halfway halves each wire.
lassign [[[$chain_end getFirstOutput] getInst] getLocation] chain_x chain_y
lassign [$divider getLocation] divider_x divider_y
set halfway [list [ord::dbu_to_microns [expr {($chain_x + $divider_x) / 2}]] \
  [ord::dbu_to_microns [expr {($chain_y + $divider_y) / 2}]]]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $divider_clock] \
  -location $halfway -buffer_name cfg_divider_clock -net_name cfg_divider_clock_net
foreach inst [$block getInsts] {
  if {[string match *cfg_divider_clock* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "$divider_clock: buffer at $halfway"

# cfg_clk in shift
# In shift the cfg_clk scan mux takes scan_clk straight from its port, while
# the core_clk registers sit below the core_clk scan mux and the root's delay
# chain, so the cfg_clk tree ran ahead by about the chain (hold -410.3 ps in
# shift from cfg_clk to core_clk registers in the second pass). The mux's
# scan input gets a chain of as many buffers and eleven more. On the second
# pass's tree (a chain of 10) 14 buffers left -143.9 ps from cfg_clk to
# core_clk and 21 left none, the rest being the core_clk scan mux, the
# divider, its buffer and the deeper core_clk tree. Port paths that this
# moves are left to the ECO's shift session.
set cfg_mux [$block findInst u_clock_ctrl/u_cfg_scan_mux/u_mux]
if {$cfg_mux eq "NULL"} { utl::error FLW 932 "No u_clock_ctrl/u_cfg_scan_mux/u_mux." }
lassign [$cfg_mux getLocation] mux_x mux_y
set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set shift_buffers [expr {$chain_length + 11}]
estimate_parasitics -placement
for {set i 0} {$i < $shift_buffers} {incr i} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins u_clock_ctrl/u_cfg_scan_mux/u_mux/B1] \
    -location $location -buffer_name cfg_shift_delay_$i -net_name cfg_shift_delay_net_$i
}
foreach inst [$block getInsts] {
  if {[string match *cfg_shift_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "u_clock_ctrl/u_cfg_scan_mux/u_mux/B1: $shift_buffers buffers for a root delay chain of $chain_length"

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The flow leaves scan_en free, so that the shift paths between scan flops get
# hold repair on the same tree; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded the divided cfg_clk takes the slow corner's
# latency at the fast one, and hold repair stalls on cfg_clk and core_clk
# misses that do not exist (-465 ps reported, -12 ps with one corner loaded).
# Those paths are left to the ECO, which repairs one corner a session; the
# false paths live in the flow only.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

repair_timing_helper
detailed_placement
check_placement
