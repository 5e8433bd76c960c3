# Scan replacement: each DFFHQN on a clock of SCAN_CHAINS becomes the SDFH of
# its Vt and drive
# Flops on other clocks (the PLL domains of the clock control, which
# scan_clk never reaches) and those matching SCAN_KEEP_OUT (synchronizer
# first stages) stay plain. The scan input is tied to the flop's own output
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set keep_out [expr {[info exists ::env(SCAN_KEEP_OUT)] ? $::env(SCAN_KEEP_OUT) : {}}]
set chain_clocks [lmap group $::env(SCAN_CHAINS) {lindex [split $group :] 0}]
set replaced 0
set kept 0

# Clocks are looked up for every flop before the first edit, since each edit
# makes the timer search again.
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue

  set name [$inst getName]
  set skip 0
  foreach pattern $keep_out {
    if {[string match $pattern $name]} { set skip 1 }
  }
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $chain_clocks} { set skip 1 }
  if {$skip} {
    incr kept
  } else {
    lappend candidates [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

foreach candidate $candidates {
  lassign $candidate inst scan_master
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr replaced
}

utl::info FLW 901 "Scan replacement: $replaced flops now SDFH, $kept kept as plain flops."
