# Netlist copy in which one scan flop is left off its chain: the next flop
# takes its scan input from the net that fed the skipped one
lassign $argv input output
set statements [split [read [open $input]] ";"]

proc pin {statement name} {
  if {![regexp "\\.$name\\((\[^()\]*)\\)" $statement -> net]} { return "" }
  return [string trim $net]
}

set flops [lsearch -all -regexp $statements {^\s*SDF}]
set by_input {}
foreach index $flops {
  dict set by_input [pin [lindex $statements $index] SI] $index
}
foreach index $flops {
  set skipped [lindex $statements $index]
  set output_net [pin $skipped QN]
  if {![dict exists $by_input $output_net]} continue
  set next_index [dict get $by_input $output_net]
  set next [lindex $statements $next_index]
  regsub {\.SI\([^()]*\)} $next ".SI([pin $skipped SI] )" next
  lset statements $next_index $next
  regexp {^\s*\S+\s+(\S+)} $skipped -> name
  break
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$name left off its chain"
