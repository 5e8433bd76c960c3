# Pin placement helpers

# Port names of the patterns, each pattern's bits in order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Pins kept in order between two heights (left, right) or widths (top, bottom) of one edge
proc pin_group {edge from to names} {
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}
