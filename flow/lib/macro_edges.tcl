# Macro placement on the routing grid, and guards along macros' pin edges
#
# The SRAMs' pins are M4 stubs 24 to 36 nm long at the west edge, inside an
# obstruction that covers M1 to M4. M4 keeps 72 nm from a wide shape, so a
# via whose M4 end lands within 72 nm of the edge breaks spacing. The macro's
# x goes on a 0.432 um grid, the common multiple of the M3 (36 nm), M5
# (48 nm) and site (54 nm) pitches, so that an M3 and an M5 track cross
# every pin. Its y goes on the 48 nm M4 grid, which puts each pin on an M4
# track. The guards then keep vias off the tracks next to the edge.

set ::macro_grid_x 0.432
set ::macro_grid_y 0.048

# snap is up (east) or down (west)
proc place_on_tracks {inst x y snap} {
  set x [expr {$x / $::macro_grid_x}]
  set x [expr {($snap eq "up" ? ceil($x - 1e-6) : floor($x + 1e-6)) * $::macro_grid_x}]
  set y [expr {floor($y / $::macro_grid_y + 0.5) * $::macro_grid_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# M3 is cleared for 72 nm west of the edge, which removes its two nearest
# tracks. On M5 the two nearest tracks get obstructions one track wide, since
# a wider one is a wide shape and would push the tracks beside it away too.
proc guard_pin_edge {inst} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set box [$inst getBBox]
  set edge [$box xMin]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set um [ord::microns_to_dbu 1.0]
  odb::dbObstruction_create $block [$tech findLayer M3] \
    [expr {$edge - round(0.072 * $um)}] $y1 $edge $y2
  foreach offset {0.036 0.084} {
    set center [expr {$edge - round($offset * $um)}]
    odb::dbObstruction_create $block [$tech findLayer M5] \
      [expr {$center - round(0.012 * $um)}] $y1 [expr {$center + round(0.012 * $um)}] $y2
  }
}
