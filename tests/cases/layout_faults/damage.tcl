# Writes a copy of a database with one layout fault for scripts/check_layout.tcl
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fault $::env(FAULT)

proc logic_cells {block} {
  return [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]
}

# a point 10 um inside the northeast corner, well within the 25 um keep-out
set corner_x [expr {[$die xMax] - 10 * $dbu}]
set corner_y [expr {[$die yMax] - 10 * $dbu}]

switch $fault {
  keep_out_cell {
    set inst [lindex [logic_cells $block] 0]
    $inst setPlacementStatus PLACED
    $inst setLocation $corner_x $corner_y
    puts "moved [$inst getName] into the keep-out"
  }
  keep_out_wire {
    set net [odb::dbNet_create $block keep_out_probe]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $corner_x $corner_y
    $encoder addPoint $corner_x [expr {$corner_y + 2 * $dbu}]
    $encoder end
    puts "added an M3 wire of net keep_out_probe in the keep-out"
  }
  keep_out_strap {
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M5] $corner_x [expr {$corner_y - 5 * $dbu}] \
      [expr {$corner_x + 120}] [expr {$corner_y + 5 * $dbu}] STRIPE
    puts "added an M5 strap of VDD in the keep-out"
  }
  slvt {
    # The kit's VT flavours share their footprints, so a swap keeps the placement legal.
    set cells [logic_cells $block]
    set target [expr {int(0.45 * [llength $cells])}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $target} break
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
      set slvt [$db findMaster ${base}_ASAP7_75t_SL]
      if {$slvt eq "NULL"} continue
      $inst swapMaster $slvt
      incr swapped
    }
    puts "swapped $swapped of [llength $cells] cells to SLVT"
  }
  channel {
    set partition [$block findInst u_radio1]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation $x [expr {$y + 6 * $dbu}]
    $partition setPlacementStatus FIRM
    puts "moved u_radio1 6 um north"
  }
  utilization {
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
      set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set added [expr {max(0, int((0.65 * [$core dx] * [$core dy] - $used) / ([$master getWidth] * [$master getHeight])) + 1)}]
    for {set i 0} {$i < $added} {incr i} {
      set inst [odb::dbInst_create $block $master extra_buffer_$i]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $added unconnected [$master getName], to 65% of the core"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
