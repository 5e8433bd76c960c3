# Scan chains, stitched by location after global placement
# SCAN_CHAINS gives the chains in port order as clock:count pairs, from
# SCAN_FIRST_CHAIN on. Each clock's flops are ordered along a serpentine of
# 5 um rows and cut into equal chains, so a chain stays in one region.

set block [ord::get_db_block]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set row_height [ord::microns_to_dbu 5.0]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 910 "No port $name for a scan chain." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# The net that a chain's first flop reads: past the input buffer if there is one.
proc chain_input_net {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
      }
    }
  }
  return $net
}

# Where the chain's last flop must drive: the output buffer's input, else the port.
proc chain_output_term {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} { return $input }
      }
    }
  }
  return [$block findBTerm $name]
}

# The tie cell that held the output low, once nothing else reads it.
proc drop_tie {net} {
  if {$net eq "NULL"} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && $driver ne ""
      && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  dict lappend flops [join $clocks ,] $inst
}

set chain $first_chain
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock count
  if {![dict exists $flops $clock]} { utl::error FLW 911 "No scan flop is clocked by $clock." }

  # serpentine order
  set ordered {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set ordered [lmap entry $ordered {lindex $entry 2}]

  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set previous [chain_input_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set output [chain_output_term $block "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    drop_tie $old

    utl::info FLW 912 "Scan chain $chain: [llength $members] flops on $clock."
    incr chain
  }
  dict unset flops $clock
}

dict for {clocks insts} $flops {
  utl::warn FLW 913 "[llength $insts] scan flops on '$clocks' are on no chain."
}
