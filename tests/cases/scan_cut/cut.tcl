# Netlist copy in which the first scan flop has lost its scan input
lassign $argv input output
set statements [split [read [open $input]] ";"]

set index [lsearch -regexp $statements {^\s*SDF}]
set flop [lindex $statements $index]
regexp {^\s*\S+\s+(\S+)} $flop -> name
regsub {\.SI\([^()]*\)} $flop {.SI()} flop
lset statements $index $flop

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "scan input of $name cut"
