# Netlist copy in which the flop behind s_axi_bvalid holds its power-up value:
# its D input is tied to its own output, so the reset never reaches it
lassign $argv input output
set statements [split [read [open $input]] ";"]

proc pin {statement name} {
  if {![regexp "\\.$name\\((\[^()\]*)\\)" $statement -> net]} { return "" }
  return [string trim $net]
}

# drivers by output net, through buffers and inverters to the flop
set driver_of {}
foreach index [lsearch -all -regexp $statements {^\s*[A-Z]\w+_ASAP7_75t_\w+\s}] {
  set statement [lindex $statements $index]
  foreach name {Y QN} {
    set net [pin $statement $name]
    if {$net ne ""} { dict set driver_of $net $index }
  }
}
set net s_axi_bvalid
while 1 {
  set index [dict get $driver_of $net]
  set statement [lindex $statements $index]
  if {[regexp {^\s*(SDF|DFF)} $statement]} break
  set net [pin $statement A]
}

regexp {^\s*\S+\s+(\S+)} $statement -> name
regsub {\.D\([^()]*\)} $statement ".D([pin $statement QN] )" statement
lset statements $index $statement

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "$name now holds its power-up value"
