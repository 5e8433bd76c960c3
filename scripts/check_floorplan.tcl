# Holds a placed database and the flow's settings to the floorplan and scan targets
# Usage: CHECK_LEVEL=cca_radio|cca_top CHECK_ODB=placed.odb CHECK_CONFIG=config.mk
#        [CHECK_LEF="lef ..."] openroad -no_init -exit scripts/check_floorplan.tcl
# Prints one line per check and exits non-zero when any fails.

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEF)]} {
  foreach lef $::env(CHECK_LEF) { read_lef $lef }
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc result {ok name message} {
  global failures
  if {$ok} {
    puts "PASS  $name: $message"
  } else {
    puts "FAIL  $name: $message"
    incr failures
  }
}

# settings of the flow, from its config.mk
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config

# targets
set targets {
  cca_radio {top_layer M5 utilization 58.0 chains 4}
  cca_top {top_layer M7 chains 4 keep_out 25.0}
}
set target [dict get $targets $level]

# routing layers
set top_layer [dict get $target top_layer]
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] routing_layer \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $top_layer"

# utilization of the core by cells and taps (macros count as used area)
if {[dict exists $target utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set limit [dict get $target utilization]
  result [expr {$utilization <= $limit}] utilization [format "%.1f%% of %.0f um2 (%.2f x %.2f um die), target %.0f%% at most" \
    $utilization $core_area [um [$die dx]] [um [$die dy]] $limit]
}

# pin sides by interface
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "cca_radio"} {
  set sides {
    west {core_clk rx_clk core_rst_n rx_rst_n rx_valid rx_data*}
    east {hist_* cfg_* det_* stat_* scan_*}
  }
} else {
  set sides {
    west {rx_clk* rx_rst_n* rx_valid* rx_data*}
    east {mac_* s_axi_* clk_fast clk_eco core_clk_out cfg_clk_out por_n rst_n cfg_rst_n}
    south {scan_*}
  }
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$expected eq "" || [side_of $bterm] ne $expected} { lappend misplaced "$name ([side_of $bterm], not $expected)" }
}
result [expr {![llength $misplaced] && ![llength $unplaced]}] pin_sides \
  "[llength $misplaced] pins on the wrong side [lrange $misplaced 0 4], [llength $unplaced] unplaced"

# top: bands, macros and keep-out
if {$level eq "cca_top"} {
  set bands {}
  foreach radio {0 1 2 3} {
    set partition [$block findInst u_radio$radio]
    dict set bands $radio [$partition getBBox]
  }

  # each radio's stream and MAC report pins lie in its band, AXI4-Lite in the upper half
  set outside {}
  set middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} continue
    if {[regexp {^(?:rx_\w+?|mac_\w+?)(\d)(?:\[\d+\])?$} $name -> radio]} {
      set box [dict get $bands $radio]
      if {[pin_y $bterm] < [um [$box yMin]] || [pin_y $bterm] > [um [$box yMax]]} { lappend outside $name }
    } elseif {[string match s_axi_* $name] && [pin_y $bterm] < $middle} {
      lappend outside $name
    }
  }
  result [expr {![llength $outside]}] pin_bands "[llength $outside] pins outside their band [lrange $outside 0 4]"

  # partitions stacked on the west edge, radio 0 at the south, channels of 12 um at most
  set order_ok 1
  set channels {}
  foreach radio {1 2 3} {
    set below [dict get $bands [expr {$radio - 1}]]
    set box [dict get $bands $radio]
    if {[$box yMin] <= [$below yMax]} { set order_ok 0 }
    lappend channels [format %.2f [um [expr {[$box yMin] - [$below yMax]}]]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  result [expr {$order_ok && $widest <= 12.0}] partition_stack "channels $channels um, 12 um at most"

  # SRAMs: R0, and each history bank's pins (left edge) facing its partition across the channel
  set wrong {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "cca_radio"} continue
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} { lappend wrong "[$inst getName] [$inst getOrient]" }
    if {[regexp {^u_history(\d)/} [$inst getName] -> radio]} {
      set partition [dict get $bands $radio]
      set box [$inst getBBox]
      set gap [um [expr {[$box xMin] - [$partition xMax]}]]
      if {$gap <= 0 || $gap > 14.0 || [$box yMin] < [$partition yMin] || [$box yMax] > [$partition yMax]} {
        lappend wrong "[$inst getName] not beside u_radio$radio"
      }
    }
  }
  result [expr {![llength $wrong]}] macros "[llength $wrong] macros misplaced or not R0 [lrange $wrong 0 3]"

  # keep-out: no cell, no row, and routing blockages on M1 to M7 over all of it
  set size [ord::microns_to_dbu [dict get $target keep_out]]
  set keep_out [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
  proc in_keep_out {box} {
    global keep_out
    lassign $keep_out x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
  }
  proc covers_keep_out {box} {
    global keep_out
    lassign $keep_out x1 y1 x2 y2
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
  }

  set cells [llength [lmap inst [$block getInsts] {expr {[in_keep_out [$inst getBBox]] ? $inst : [continue]}}]]
  set rows [llength [lmap row [$block getRows] {expr {[in_keep_out [$row getBBox]] ? $row : [continue]}}]]
  result [expr {$cells == 0 && $rows == 0}] keep_out_cells "$cells cells and $rows rows in the keep-out"

  set gaps {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers_keep_out $box]} { set covered 1 }
    }
    if {!$covered} { lappend gaps $layer }
  }
  result [expr {![llength $gaps]}] keep_out_blockages "layers of M1 to M7 not blocked over the whole keep-out: [expr {[llength $gaps] ? $gaps : {none}}]"

  set m8 [[$tech findLayer M8] getRoutingLevel]
  set low_supply 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![in_keep_out $wire]} continue
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set shape_level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set shape_level [[$wire getTechLayer] getRoutingLevel]
        }
        if {$shape_level < $m8} { incr low_supply }
      }
    }
  }
  result [expr {$low_supply == 0}] keep_out_supply "$low_supply supply shapes below M8 in the keep-out"
}

# scan chains, once the flops are scan flops
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $scan_flops]} {
  # Scan inputs reached from a net, through buffers and inverters only
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets current]
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    return $found
  }

  set first [dict get [dict create cca_radio 0 cca_top 16] $level]
  set on_chains 0
  set broken {}
  for {set chain $first} {$chain < $first + [dict get $target chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set loads [scan_loads $net]
      set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
      set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0]
        if {[string match */meta* [$flop getName]]} { lappend broken "chain $chain holds a synchronizer first stage" }
        incr length
        set net [[$flop findITerm QN] getNet]
      } else {
        set end [expr {[llength $ports] == 1 ? [lindex $ports 0] : "[llength $flops] scan inputs"}]
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $end after $length flops" }
    incr on_chains $length
    puts "      chain $chain: $length flops"
  }
  result [expr {![llength $broken] && $on_chains == [llength $scan_flops]}] scan_chains \
    "$on_chains of [llength $scan_flops] scan flops on chains [lrange $broken 0 3]"
} else {
  puts "NOTE  scan_chains: no scan flops yet, chains not checked"
}

if {$failures} {
  puts "check_floorplan $level: $failures checks failed"
  exit 1
}
puts "check_floorplan $level: all checks passed"
