# DEF and floorplan facts of a database, for the layout pictures
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)

# The picture script reads the DEF only for its wires. The masters' classes
# and the rows are not in a form that it reads, so the cells, rows, macros,
# pins and blockages go to a plain list in microns.
set block [ord::get_db_block]
set facts [open $::env(DEF_FACTS) w]

proc box_of {box} {
  return [lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [ord::dbu_to_microns $coordinate]
  }]
}

proc signal {sig_type} {
  return [expr {$sig_type ni {POWER GROUND}}]
}

puts $facts "die [box_of [$block getDieArea]]"
puts $facts "core [box_of [$block getCoreArea]]"

foreach row [$block getRows] {
  puts $facts "row [box_of [$row getBBox]]"
}

# Spacers (fillers, decaps) and well taps are left out of the cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    puts $facts "cell [box_of [$inst getBBox]]"
  }
  if {$type ne "BLOCK"} continue
  puts $facts "macro [$inst getName] [$master getName] [box_of [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    if {[signal [$iterm getSigType]] && [$iterm getMTerm] ne "NULL"} {
      puts $facts "macro_pin [$inst getName] [[$iterm getMTerm] getName] [box_of [$iterm getBBox]]"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![signal [$bterm getSigType]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "port [$bterm getName] [[$box getTechLayer] getName] [box_of $box]"
    }
  }
}

foreach blockage [$block getBlockages] {
  puts $facts "blockage [box_of [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $facts "obstruction [[$box getTechLayer] getName] [box_of $box]"
}
close $facts
