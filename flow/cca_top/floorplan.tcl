# cca_top floorplan
# The four partitions are stacked on the west edge, radio 0 at the south,
# with the stream strip west of them. East of each partition, across the
# history channel, stand its two history banks with their pins facing it.
# The spine east of the column holds the engines' memories at mid-height and
# the timers' memory above them. The process monitor's keep-out is the
# northeast corner.
source $::env(PROJECT_DIR)/flow/lib/pins.tcl
source $::env(PROJECT_DIR)/flow/lib/macro_edges.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set ::site_width 0.054
set ::row_height 0.27
set ::core_x [ord::dbu_to_microns [$core xMin]]
set ::core_y [ord::dbu_to_microns [$core yMin]]
set core_x $::core_x

proc snap_x {x} {
  return [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
}

proc snap_y {y} {
  return [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation R0
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# partitions
set stream_strip 6.0
set partition_channel 6.21
set first_band 1.62
set radio_master [$db findMaster cca_radio]
set partition_width [ord::dbu_to_microns [$radio_master getWidth]]
set partition_height [ord::dbu_to_microns [$radio_master getHeight]]

foreach radio {0 1 2 3} {
  set band($radio) [expr {$first_band + $radio * ($partition_height + $partition_channel)}]
  place_fixed [$block findInst u_radio$radio] $stream_strip $band($radio)
}

# history column: two banks beside each band, bank 0 below bank 1
set history_channel 12.0
set history_x [expr {$stream_strip + $partition_width + $history_channel}]
set bank_gap 6.0

foreach radio {0 1 2 3} {
  set banks [macros_of fakeram_256x64 u_history$radio/*]
  set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
  set y [expr {$band($radio) + ($partition_height - 2 * $bank_height - $bank_gap) / 2}]
  foreach bank $banks {
    place_on_tracks $bank $history_x $y up
    guard_pin_edge $bank
    set y [expr {$y + $bank_height + $bank_gap}]
  }
}

# spine memories, against the east edge so that their pins face the spine's logic
set macro_gap 3.0
set spine_east [expr {$die_width - $core_x - 2.0}]
set engine_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x28 fakeregfile_64x64}} continue
  regexp {^([^/]+)/} [$inst getName] -> engine
  if {$engine ni $engine_macros} { lappend engine_macros $engine }
}
set engine_macros [lsort -dictionary $engine_macros]

set stack {}
foreach engine $engine_macros {
  lappend stack {*}[macros_of fakeregfile_64x64 $engine/*] {*}[macros_of fakeram7_64x28 $engine/*]
}
set stack_height 0.0
foreach inst $stack {
  set stack_height [expr {$stack_height + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $macro_gap}]
}

set y [expr {$die_height / 2 - $stack_height / 2}]
foreach inst $stack {
  set master [$inst getMaster]
  place_on_tracks $inst [expr {$spine_east - [ord::dbu_to_microns [$master getWidth]]}] $y down
  guard_pin_edge $inst
  set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $macro_gap}]
}

set timers [macros_of fakeram7_128x64 *]
foreach inst $timers {
  set y [expr {$y + 2 * $macro_gap}]
  place_on_tracks $inst [expr {$spine_east - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] $y down
  guard_pin_edge $inst
  set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}

# keep-out: no rows, a placement blockage and routing blockages on M1 to M7
set keep_out $::env(KEEP_OUT_SIZE)
set keep_out_x [expr {$die_width - $keep_out}]
set keep_out_y [expr {$die_height - $keep_out}]
set x1 [ord::microns_to_dbu $keep_out_x]
set y1 [ord::microns_to_dbu $keep_out_y]
set x2 [[$block getDieArea] xMax]
set y2 [[$block getDieArea] yMax]

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $y1 || [$row_box xMax] <= $x1} continue
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set sites [expr {($x1 - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
  }
}

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# pins
# west: each radio's stream in its band, split around its clock and reset
# as the partition's own pins are
foreach radio {0 1 2 3} {
  set low $band($radio)
  set middle [expr {$low + $partition_height / 2}]
  set stream [port_names rx_valid$radio rx_data$radio*]
  set half [expr {[llength $stream] / 2}]
  pin_group left [expr {$low + 2}] [expr {$middle - 3}] [lrange $stream 0 [expr {$half - 1}]]
  pin_group left [expr {$middle - 2}] [expr {$middle + 2}] [port_names rx_rst_n$radio rx_clk$radio]
  pin_group left [expr {$middle + 3}] [expr {$low + $partition_height - 2}] [lrange $stream $half end]
}

# east: MAC reports in their bands, PLL clocks and resets at mid-height,
# AXI4-Lite in the upper half below the keep-out
set middle [expr {$die_height / 2}]
set mac_names {}
foreach radio {0 1 2 3} {
  dict set mac_names $radio [port_names mac_busy$radio* mac_event$radio* mac_valid$radio mac_ready$radio]
}
pin_group right [expr {$band(0) + 5}] [expr {$band(0) + $partition_height - 5}] [dict get $mac_names 0]
pin_group right [expr {$band(1) + 5}] [expr {$middle - 5}] [dict get $mac_names 1]
pin_group right [expr {$middle - 4}] [expr {$middle + 4}] \
  [port_names clk_fast clk_eco core_clk_out cfg_clk_out por_n rst_n cfg_rst_n]
pin_group right [expr {$middle + 5}] [expr {$band(2) + 45}] [dict get $mac_names 2]
pin_group right [expr {$band(2) + 50}] [expr {$band(3) + 30}] [port_names s_axi_*]
pin_group right [expr {$band(3) + 35}] [expr {$keep_out_y - 2}] [dict get $mac_names 3]

# south: scan
pin_group bottom 10 [expr {$die_width - 10}] [port_names scan_clk scan_mode scan_en scan_in* scan_out*]

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude right:$keep_out_y-$die_height -exclude top:$keep_out_x-$die_width
