# Layout targets of both levels that sign-off does not measure
set failures 0

proc fatal {message} {
  puts "ERROR $message"
  puts "CHECK_LAYOUT FAIL"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fatal "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { fatal "cannot read $path" }
  return $path
}

proc figure {name value limit ok} {
  global failures
  if {!$ok} { incr failures }
  puts "FIGURE $name $value $limit [expr {$ok ? {PASS} : {FAIL}}]"
}

# libraries and databases
set platform [setting FLOW_HOME]/platforms/asap7
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {[info exists ::env(CHECK_LEF)]} {
  foreach lef $::env(CHECK_LEF) { read_lef [readable $lef] }
}
read_db [readable [setting CHECK_TOP_ODB]]
set top [ord::get_db_block]
set tech [[ord::get_db] getTech]

set radio_db [odb::dbDatabase_create]
odb::read_db $radio_db [readable [setting CHECK_RADIO_ODB]]
set radio [[$radio_db getChip] getBlock]

foreach {block name} [list $top cca_top $radio cca_radio] {
  if {[$block getName] ne $name} { fatal "expected $name, the database holds [$block getName]" }
}

# cell census per level
# The SLVT share leaves out fill, decap, taps and macros, which carry no logic.
proc cell_class {master} {
  set name [$master getName]
  if {![string match CORE* [$master getType]]} { return macro }
  if {[string match FILLER* $name]} { return fill }
  if {[string match DECAP* $name]} { return decap }
  if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} { return tap }
  if {[$master getType] eq "CORE_SPACER"} { return fill }
  return cell
}

proc census {block} {
  set census [dict create cell 0 slvt 0 fill 0 decap 0 tap 0 macro 0 used 0.0]
  set macros {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr census $class
    if {$class eq "cell" && [string first _SL [$master getName]] >= 0} { dict incr census slvt }
    if {$class eq "macro"} { dict incr macros [$master getName] }
    if {$class ni {fill decap}} {
      dict set census used [expr {[dict get $census used] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[dict get $census cell] == 0} { fatal "no standard cells in [$block getName]" }
  dict set census macros $macros
  return $census
}

proc macro_list {census} {
  set names {}
  dict for {master count} [dict get $census macros] { lappend names "$count $master" }
  return [expr {[llength $names] ? [join $names {, }] : "none"}]
}

set radio_census [census $radio]
set top_census [census $top]

# SLVT share
set slvt_limit 28.0
foreach {level census} [list cca_radio $radio_census cca_top $top_census] {
  puts [format "NOTE %s: %d standard cells, %d SLVT (master name with _SL), excluded %d fill, %d decap, %d taps, macros %s" \
    $level [dict get $census cell] [dict get $census slvt] [dict get $census fill] [dict get $census decap] \
    [dict get $census tap] [macro_list $census]]
  set share [expr {100.0 * [dict get $census slvt] / [dict get $census cell]}]
  figure slvt_$level [format %.2f%% $share] <=[format %.0f $slvt_limit]% [expr {$share <= $slvt_limit}]
}

set partitions [lmap inst [$top getInsts] {expr {[[$inst getMaster] getName] eq "cca_radio" ? $inst : [continue]}}]
set count [llength $partitions]
if {$count != 4} { fatal "expected 4 instances of cca_radio in cca_top, found $count" }
set block_cells [expr {[dict get $top_census cell] + $count * [dict get $radio_census cell]}]
set block_slvt [expr {[dict get $top_census slvt] + $count * [dict get $radio_census slvt]}]
set share [expr {100.0 * $block_slvt / $block_cells}]
puts "NOTE slvt_block: cca_top and $count copies of cca_radio, $block_slvt SLVT of $block_cells standard cells"
figure slvt_block [format %.2f%% $share] <=[format %.0f $slvt_limit]% [expr {$share <= $slvt_limit}]

# partition utilization
set core [$radio getCoreArea]
set dbu [$radio getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * [dict get $radio_census used] / $core_area}]
puts [format "NOTE utilization_cca_radio: area of standard cells, taps and macros, fill and decap excluded, %.0f um2 over the core of %.2f x %.2f um (%.0f um2)" \
  [dict get $radio_census used] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
figure utilization_cca_radio [format %.1f%% $utilization] 58%..60% [expr {$utilization >= 58.0 && $utilization <= 60.0}]

# channels between the stacked partitions, south to north
set dbu [$top getDbUnitsPerMicron]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
for {set i 1} {$i < $count} {incr i} {
  set below [lindex $partitions [expr {$i - 1}]]
  set above [lindex $partitions $i]
  set low [$below getBBox]
  set high [$above getBBox]
  set width [expr {double([$high yMin] - [$low yMax]) / $dbu}]
  set stacked [expr {[$high xMin] < [$low xMax] && [$high xMax] > [$low xMin]}]
  if {!$stacked} { puts "NOTE [$above getName] is not above [$below getName], their boxes share no x range" }
  figure channel_[$below getName]_[$above getName] [format %.2fum $width] <=12um \
    [expr {$stacked && $width >= 0.0 && $width <= 12.0}]
}

# keep-out in the northeast corner
set settings {}
set config [open [readable [setting CHECK_TOP_CONFIG]]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config
if {![dict exists $settings KEEP_OUT_SIZE]} { fatal "no KEEP_OUT_SIZE in $::env(CHECK_TOP_CONFIG)" }
set size [expr {round([dict get $settings KEEP_OUT_SIZE] * $dbu)}]
set die [$top getDieArea]
set keep_out [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
puts [format "NOTE keep-out of %s um: (%.3f %.3f) to (%.3f %.3f) um" [dict get $settings KEEP_OUT_SIZE] \
  {*}[lmap coordinate $keep_out {expr {double($coordinate) / $dbu}}]]

proc in_keep_out {x1 y1 x2 y2} {
  lassign $::keep_out left bottom right top
  return [expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}]
}

set intruders {}
foreach inst [$top getInsts] {
  set box [$inst getBBox]
  if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders [$inst getName] }
}
if {[llength $intruders]} { puts "NOTE cells in the keep-out: [lrange $intruders 0 4]" }
figure keep_out_cells [llength $intruders] 0 [expr {[llength $intruders] == 0}]

# A via counts when its cut is V7 or lower, that is, when its bottom layer is under M8.
set m8 [[$tech findLayer M8] getRoutingLevel]

proc low_via {via} {
  return [expr {[[$via getBottomLayer] getRoutingLevel] < $::m8}]
}

# signal routing and pins below M8
set routed 0
set signal {}
set pathway [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$top getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $pathway begin $wire
  while {[$pathway getNextPath $path]} {
    while {[$pathway getNextShape $path_shape]} {
      incr routed
      set shape [$path_shape cget -shape]
      if {![in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set low [low_via $via]
        set layer [$via getName]
      } else {
        set low [expr {[[$shape getTechLayer] getRoutingLevel] < $m8}]
        set layer [[$shape getTechLayer] getName]
      }
      if {$low} { lappend signal "[$net getName] $layer" }
    }
  }
}
foreach bterm [$top getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] >= $m8} continue
      if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend signal "pin [$bterm getName]" }
    }
  }
}

# A placed database holds no signal wires yet. CHECK_UNROUTED=1 accepts one,
# and then only the pins are counted.
if {$routed == 0} {
  if {![info exists ::env(CHECK_UNROUTED)] || $::env(CHECK_UNROUTED) ne "1"} { fatal "cca_top holds no signal routing" }
  puts "NOTE keep_out_signal_routing: cca_top holds no signal wires, only its pins are counted"
} else {
  puts "NOTE keep_out_signal_routing: $routed wire and via shapes of signal nets in cca_top, and its pins"
}
if {[llength $signal]} { puts "NOTE signal shapes below M8 in the keep-out: [lrange $signal 0 4]" }
figure keep_out_signal_routing [llength $signal] 0 [expr {[llength $signal] == 0}]

# special routing below M8
set special {}
foreach net [$top getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set low [low_via $via]
        set layer [$via getName]
      } else {
        set low [expr {[[$box getTechLayer] getRoutingLevel] < $m8}]
        set layer [[$box getTechLayer] getName]
      }
      if {$low} { lappend special "[$net getName] $layer" }
    }
  }
}
if {[llength $special]} { puts "NOTE special shapes below M8 in the keep-out: [lrange $special 0 4]" }
figure keep_out_special_routing [llength $special] 0 [expr {[llength $special] == 0}]

if {$failures} {
  puts "CHECK_LAYOUT FAIL"
  exit 1
}
puts "CHECK_LAYOUT PASS"
