# Spare cells for metal-only ECOs, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# regions by level: name, share of the groups, instance names
set spare_regions {
  cca_radio {
    control    2 {^u_ctrl/}
    stream     1 {^u_fifo/}
    correlator 1 {^u_autocorr/[^/]+$}
  }
  cca_top {
    engine     2 {^gen_engine\d+\.u_engine\d+/}
    allocator  1 {^u_alloc/}
    registers  1 {^u_axi_regs/}
  }
}
set design [$block getName]
if {![dict exists $spare_regions $design]} { utl::error FLW 950 "No spare regions for $design." }

# The kit has no 2:1 mux cell. AO22 with a spare inverter on the select
# makes one.
set spare_group {
  nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1
  buf BUFx2 mux AO22x1 flop DFFHQNx1
}
set spare_vt R
set spare_fraction 0.01

proc spare_master {db cell vt} {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { utl::error FLW 951 "No master ${cell}_ASAP7_75t_$vt for a spare." }
  return $master
}

proc spare_percentile {values fraction} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# group count, about 1% of the logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr logic_cells }
}
set group_count [expr {max(1, int(round($spare_fraction * $logic_cells / ([llength $spare_group] / 2))))}]

# row grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] -> row_y
  dict set row_orient $row_y [$row getOrient]
}

set group_width 0
foreach {kind cell} $spare_group {
  incr group_width [[spare_master $db $cell $spare_vt] getWidth]
}
incr group_width [expr {2 * [[spare_master $db TIELOx1 $spare_vt] getWidth]}]

set weights 0
foreach {region weight pattern} [dict get $spare_regions $design] { incr weights $weight }

set tie_master [spare_master $db TIELOx1 $spare_vt]
set spare_gates {}
set spare_counts {}
set groups_left $group_count
set weights_left $weights
foreach {region weight pattern} [dict get $spare_regions $design] {
  set count [expr {int(round(double($groups_left) * $weight / $weights_left))}]
  incr groups_left -$count
  incr weights_left -$weight

  # The box runs from the 10th to the 90th percentile of the region's cells,
  # so that the few of them out at the ports do not stretch it over the block.
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend members [list $x $y]
  }
  if {![llength $members]} { utl::error FLW 952 "No cells match $pattern for the $region spares." }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set x_low [spare_percentile $xs 0.1]
  set x_high [spare_percentile $xs 0.9]
  set y_low [spare_percentile $ys 0.1]
  set y_high [spare_percentile $ys 0.9]
  set width [expr {max($x_high - $x_low, $site_width)}]
  set height [expr {max($y_high - $y_low, $row_height)}]
  set columns [expr {max(1, int(round(sqrt(double($count) * $width / $height))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]

  for {set index 0} {$index < $count} {incr index} {
    set target_x [expr {$x_low + (($index % $columns) + 0.5) * $width / $columns}]
    set target_y [expr {$y_low + (($index / $columns) + 0.5) * $height / $rows}]

    # Each group starts at the region's cell nearest its grid point, so
    # that it lands among that logic and never on a macro or keep-out.
    set best ""
    set best_distance ""
    foreach member $members {
      lassign $member x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lassign $best x y
    set x [expr {min($x, [$core xMax] - $group_width)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set orient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]

    set prefix spare_${region}_$index
    if {[$block findInst ${prefix}_tie] ne "NULL"} { utl::error FLW 953 "Spare group $prefix exists already." }
    set gate_tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set gate_low [odb::dbNet_create $block ${prefix}_low]
    [$gate_tie findITerm L] connect $gate_low
    set flop_tie [odb::dbInst_create $block $tie_master ${prefix}_flop_tie]
    set flop_low [odb::dbNet_create $block ${prefix}_flop_low]
    [$flop_tie findITerm L] connect $flop_low
    lappend spare_gates $gate_tie
    set placed [list $gate_tie $flop_tie]

    set number {}
    foreach {kind cell} $spare_group {
      dict incr number $kind
      set inst [odb::dbInst_create $block [spare_master $db $cell $spare_vt] ${prefix}_$kind[dict get $number $kind]]
      set low [expr {$kind eq "flop" ? $flop_low : $gate_low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {$kind ne "flop"} { lappend spare_gates $inst }
      lappend placed $inst
      dict incr spare_counts $kind
    }

    foreach inst $placed {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  utl::info FLW 954 [format "Spares, %s: %d groups in %.1f-%.1f x %.1f-%.1f um." $region $count \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
}

# Supplies are joined before dont_touch is set, because global_connect
# passes over dont_touch cells. The flops stay free of dont_touch, which
# would stop the tree builder (ODB-0370). Their clock pins are tied low,
# so that the clock trees and their checks do not change.
global_connect
foreach inst $spare_gates { $inst setDoNotTouch 1 }

set spare_cells [tcl::mathop::+ {*}[dict values $spare_counts]]
utl::info FLW 955 [format "Spare cells: %d (%s) and %d ties, %.2f%% of %d logic cells." $spare_cells \
  [join [lmap {kind n} $spare_counts {list $kind $n}] ", "] [expr {2 * $group_count}] \
  [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells]
