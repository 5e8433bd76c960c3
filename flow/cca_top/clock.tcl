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

# SRAM clock pins beside the nearest leaf
# Hung on the root, the SRAMs would be clocked a whole tree ahead of the
# registers that they talk to. Each pin gets a BUFx12 of its own on the net
# that feeds the nearest leaf buffer, so it is clocked at the leaves' depth.
# Hung on the leaf itself in the fourth pass, the survivor memory's pin and
# 17 flops gave that leaf an 82 ps edge against the 60 ps clock slew limit.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
set sram_buffers {}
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
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed ""
  foreach leaf_input [$leaf_driver getITerms] {
    if {[$leaf_input isInputSignal]} { set feed [$leaf_input getNet] }
  }
  if {$feed eq ""} { utl::error FLW 934 "No input net at leaf buffer [$leaf_driver getName]." }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$sram_index]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  incr sram_index
  puts [format "%s/%s on %s beside %s, %.1f um from that leaf's driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
foreach buffer $sram_buffers { $buffer setDoNotTouch 1 }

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
# Every buffer of the chain but the first is dont_touch. The first one's input
# is the scan_clk net that also reaches the core_clk scan mux, and the
# resizer cannot buffer a net in front of a dont_touch load: in the tenth
# pass the ECO's slew repair stopped on that net with RSZ-3006, where the
# scan_clk wire ran 110 um to the chain and 150 um to the other mux. The
# first buffer is told by its input, the one net of the chain that the chain
# did not make.
set open_buffers {}
foreach inst [$block getInsts] {
  if {![string match *cfg_shift_delay* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [string match *cfg_shift_delay_net* [$input getName]]} {
    $inst setDoNotTouch 1
  } else {
    lappend open_buffers [$inst getName]
  }
}
if {[llength $open_buffers] != 1} {
  utl::error FLW 933 "The cfg_clk shift chain has [llength $open_buffers] buffers without a chain net at their input ($open_buffers), not 1."
}
puts "u_clock_ctrl/u_cfg_scan_mux/u_mux/B1: $shift_buffers buffers for a root delay chain of $chain_length, all but [lindex $open_buffers 0] dont_touch"

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The flow leaves scan_en free, so that the shift paths between scan flops get
# hold repair on the same tree; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gate branches
# The tree builder balances the branches behind the ACS clock gates only
# coarsely. In the fourth pass their registers were clocked up to 150 ps
# ahead of the other core_clk registers, which broke the 100 ps skew across
# the block. Each gate gets one BUFx12 ahead of its clock pin for every 25 ps
# by which its registers' mean arrival leads that of the ungated registers.
set gated_pins {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^clkbuf_} [$load getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } elseif {[$iterm isClocked]} {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins]} {
    lappend gates [list $inst $pins]
    lappend gated_pins {*}[lmap pin $pins {get_full_name $pin}]
  }
}
set ungated {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || ![string match *ASAP7* [get_property $cell ref_name]]} continue
  if {[get_full_name $pin] in $gated_pins || [string match {*u_clock_ctrl/divider$*} [get_full_name $cell]]} continue
  lappend ungated $pin
}
proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
if {![llength $ungated]} { utl::error FLW 933 "No ungated core_clk registers." }
set ungated_mean [::mean_arrival $ungated]
foreach gate $gates {
  lassign $gate inst pins
  set lead [expr {$ungated_mean - [::mean_arrival $pins]}]
  set count [expr {int(round($lead / 25.0))}]
  lassign [$inst getLocation] gate_x gate_y
  set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -location $location -buffer_name gate_delay_[$inst getId]_$i -net_name gate_delay_net_[$inst getId]_$i
  }
  puts [format "%s: registers %.1f ps ahead of the ungated mean %.1f ps, %d buffers" \
    [$inst getName] $lead $ungated_mean [expr {max($count, 0)}]]
}
foreach inst [$block getInsts] {
  if {[string match gate_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

# partition clock pins
# The tree builder hangs each partition's core_clk pin on its macro tree, to
# arrive ahead by the insertion that the partition's view gives. In the
# eighth pass the partitions' registers still took core_clk 30 to 63 ps
# ahead of the top's at SS in flat timing (means 789 to 822 ps against
# 852 ps), radio 2's earliest set the 103.0 ps skew across the block against
# 100, and u_radio0 and u_radio1 shared one net from a buffer 63 um away from
# each pin, which gave the pins a 200 ps edge (about 300 ps on this stage's
# estimate). The view is written with an ideal edge at its clock pin and has
# no slew axis, so at that edge it read the partition's outputs 13 ps early.
# Each pin gets a BUFx12 of its own beside it, outside the partition's halo,
# and then one more for every 25 ps by which the partition's registers (the
# pin's arrival plus the view's max_clock_tree_path) still lead the ungated
# top registers' mean arrival. On the eighth pass's placement the first
# buffer alone left the pins' edges at 20 to 25 ps.
set radio_view ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match */cca_radio_slow.lib $library]} { set radio_view $library }
}
if {$radio_view eq ""} { utl::error FLW 936 "No cca_radio_slow.lib in SLOW_LIB_FILES." }
set file [open $radio_view]
set view_text [read $file]
close $file
if {![regexp {pin\("core_clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> radio_insertion]} {
  utl::error FLW 937 "No max_clock_tree_path rise for core_clk in $radio_view."
}
set radios {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cca_radio"} continue
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 938 "[$inst getName]/core_clk is not connected." }
  # beside the pin, 3 um out from the edge that it sits on
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu 3.0]
  set best ""
  foreach {distance point} [list \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $offset}] $pin_y] \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $offset}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $offset}]]] {
    if {$best eq "" || $distance < $best} { set best $distance; set place $point }
  }
  lappend radios [list [$inst getName] [lmap value $place { ord::dbu_to_microns $value }] [[$iterm getNet] getName]]
}
if {![llength $radios]} { utl::error FLW 939 "No cca_radio instances." }
proc ::radio_clock_buffer {radio location index} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $radio/core_clk] \
    -location $location -buffer_name ${radio}_clock_$index -net_name ${radio}_clock_net_$index
}
foreach entry $radios {
  lassign $entry radio location
  ::radio_clock_buffer $radio $location 0
}
estimate_parasitics -placement
set ungated_mean [::mean_arrival $ungated]
foreach entry $radios {
  lassign $entry radio location net_before
  set lead [expr {$ungated_mean - [get_property [get_pins $radio/core_clk] arrival_max_rise] - $radio_insertion}]
  set count [expr {max(0, int(round($lead / 25.0)))}]
  for {set i 1} {$i <= $count} {incr i} { ::radio_clock_buffer $radio $location $i }
  puts [format "%s/core_clk: fed from %s through a buffer at %s, registers %.1f ps ahead of the ungated mean %.1f ps (insertion %.1f ps), %d more buffers" \
    $radio $net_before $location $lead $ungated_mean $radio_insertion $count]
}
foreach inst [$block getInsts] {
  if {[regexp {^u_radio[0-9]+_clock_} [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

# forwarded clocks
# core_clk_out and cfg_clk_out are sinks of their trees at their ports, but
# the port's wire is not counted. In the fourth pass cfg_clk_out left 66.6 ps
# ahead of the registers that launch the AXI4-Lite outputs, against a 30 ps
# spread. Each port gets one BUFx12 ahead of it for every 25 ps by which its
# driver leads those registers' mean arrival.
set forwarded_outputs [dict create \
  core_clk_out {mac_busy* mac_event* mac_valid*} \
  cfg_clk_out {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set delay_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffers {}
foreach forwarded {core_clk_out cfg_clk_out} {
  set launch {}
  foreach pin [get_fanin -to [get_ports [dict get $forwarded_outputs $forwarded]] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend launch $pin }
  }
  set bterm [$block findBTerm $forwarded]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {![llength $launch] || $driver eq "NULL"} {
    utl::error FLW 935 "No port registers or no driver for $forwarded."
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set lead [expr {[::mean_arrival $launch] - [get_property $driver_pin arrival_max_rise]}]
  set count [expr {int(round($lead / 25.0))}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set port_box [$bterm getBBox]
  # The tree's net keeps no port name, or the written Verilog joins it to
  # the port (loops through the delay buffers in the fifth pass).
  if {$count > 0} { $net rename ${forwarded}_tree }
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $delay_buffer ${forwarded}_delay_$i]
    set buffer_net [odb::dbNet_create $block ${forwarded}_delay_net_$i]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $bterm connect $buffer_net
    set net $buffer_net
    set step [expr {($i + 1.0) / ($count + 1.0)}]
    $buffer setLocation [expr {int($driver_x + $step * ([$port_box xMin] - $driver_x))}] \
      [expr {int($driver_y + $step * ([$port_box yMin] - $driver_y))}]
    $buffer setPlacementStatus PLACED
    lappend delay_buffers $buffer
  }
  puts [format "%s: %.1f ps ahead of %d port registers, %d buffers" $forwarded $lead [llength $launch] [expr {max($count, 0)}]]
}
global_connect
foreach buffer $delay_buffers { $buffer setDoNotTouch 1 }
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
