# Netlist copy in which the first scan flop has its scan enable tied low
lassign $argv input output
set statements [split [read [open $input]] ";"]

set tie [lindex $statements [lsearch -regexp $statements {^\s*TIELO}]]
regexp {\.L\(([^()]*)\)} $tie -> low

set index [lsearch -regexp $statements {^\s*SDF}]
set flop [lindex $statements $index]
regexp {^\s*\S+\s+(\S+)} $flop -> name
regsub {\.SE\([^()]*\)} $flop ".SE($low)" flop
lset statements $index $flop

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "scan enable of $name tied to [string trim $low]"
