# Obstructions of the top's abstract
# Every layer up to the top routing layer is blocked except over the
# keep-out, which the chip uses for its process monitor. The mesh layers
# above carry only their straps, so the chip can route between them, and the
# M9 straps are the supply pins themselves.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set keep_out_x [expr {$width - $::env(KEEP_OUT_SIZE)}]
set keep_out_y [expr {$height - $::env(KEEP_OUT_SIZE)}]

set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}

proc rect {x1 y1 x2 y2} {
  return [format "     RECT  %s %s %s %s ;" {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
}

set file [open $dir/$name.lef.part]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole layers]} {
  error "no obstructions in $dir/$name.lef.part"
}

set obstructions [list "  OBS"]
foreach {- layer_name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$layers]] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} {
    lappend obstructions "    LAYER $layer_name ;" [rect 0 0 $width $keep_out_y] [rect 0 $keep_out_y $keep_out_x $height]
    continue
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[dict exists $pin_boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
        lappend straps [rect {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
      }
    }
  }
  if {[llength $straps]} {
    lappend obstructions "    LAYER $layer_name ;" {*}$straps
  }
}
lappend obstructions "  END"

set file [open $dir/$name.lef.part w]
puts -nonewline $file [string replace $text [expr {[lindex $whole 0] + 1}] [expr {[lindex $whole 1] - 1}] [join $obstructions \n]]
close $file
