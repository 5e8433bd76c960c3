# Bump feed points of the top's grid for [power] sources in signoff/cca_top.toml
# Each rail gets one point per bump on a 50 um grid, on the M9 strap under
# the bump, the rails' grids offset by half a pitch.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set pitch 50.0
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

foreach {net_name offset} {VDD 0.0 VSS 25.0} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                           [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $straps]} { error "$net_name has no M9 strap" }

  set points {}
  for {set bump_x [expr {$offset + $pitch / 2}]} {$bump_x < $die_x} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y [expr {$offset + $pitch / 2}]} {$bump_y < $die_y} {set bump_y [expr {$bump_y + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$bump_y < $y0 || $bump_y > $y1} continue
        set center [expr {($x0 + $x1) / 2}]
        if {$best eq "" || abs($center - $bump_x) < abs($best - $bump_x)} { set best $center }
      }
      if {$best ne "" && abs($best - $bump_x) < $pitch / 2} {
        lappend points [format {["M9", %.3f, %.3f]} $best $bump_y]
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
