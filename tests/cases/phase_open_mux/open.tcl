# Netlist copy whose clock mux has both enables tied high, so the two PLL
# clocks are ORed together
lassign $argv input output
set statements [split [read [open $input]] ";"]

set tie [lindex $statements [lsearch -regexp $statements {^\s*TIEHI}]]
regexp {\.H\(([^()]*)\)} $tie -> high

foreach gate {u_icg_fast u_icg_eco} {
  set index [lsearch -regexp $statements "u_clock_mux/$gate\\s"]
  set statement [lindex $statements $index]
  regsub {\.ENA\([^()]*\)} $statement ".ENA($high)" statement
  lset statements $index $statement
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "both clock mux enables tied to [string trim $high]"
