# Early over late delay from core_clk to each output of cca_radio, one corner a session (OpenSTA)
#
# The partition's timing views carry the late paths alone, and the top's SDCs
# give their arcs an early derate for each corner. This session times the
# partition alone on its signed-off layout, takes at each output the earliest
# and the latest arrival from core_clk (propagated, no derate), and prints
# their least ratio, from which that derate follows.

set corner $::env(EARLY_CORNER)
set failures 0
proc missing {what} {
  incr ::failures
  puts "MISSING $what"
}
proc finish {} {
  puts "SESSION $::corner [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    if {![file readable $library]} { missing "Liberty $library"; finish }
    read_liberty $library
  }
  set library $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  if {![file readable $library]} { missing "Liberty $library"; finish }
  read_liberty $library
}
foreach {what file} [list netlist $::env(EARLY_NETLIST) SPEF $::env(EARLY_SPEF)] {
  if {![file readable $file]} { missing "$what '$file'"; finish }
}
read_verilog $::env(EARLY_NETLIST)
if {[catch {link_design cca_radio} message]} { missing "link of cca_radio: $message"; finish }
if {[catch {read_spef $::env(EARLY_SPEF)} message]} { missing "SPEF: $message"; finish }

# The clock's period does not enter the arrivals.
create_clock -name core_clk -period 893 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_output_delay 0 -clock core_clk [all_outputs]

proc arrivals {min_max} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay $min_max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 3
  } message]
  set text [sta::redirect_string_end]
  if {$failed} { missing "report_checks -path_delay $min_max: $message" }
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> port required arrival]} {
      dict set arrivals $port $arrival
    }
  }
  return $arrivals
}
set early [arrivals min]
set late [arrivals max]
set outputs [llength [get_ports -filter "direction == output"]]
if {[dict size $late] < 100 || [dict size $early] != [dict size $late]} {
  missing "arrivals: [dict size $early] early and [dict size $late] late of $outputs outputs"
  finish
}

set ratios {}
dict for {port arrival} $late {
  if {![dict exists $early $port] || !($arrival > 0)} {
    missing "an early arrival at $port"
    continue
  }
  lappend ratios [list [expr {[dict get $early $port] / $arrival}] $port [dict get $early $port] $arrival]
}
set ratios [lsort -real -index 0 $ratios]
lassign [lindex $ratios 0] worst port early_ps late_ps
set median [lindex $ratios [expr {[llength $ratios] / 2}] 0]
puts [format "RATIO %s %.4f %s %.1f %.1f %.4f %d" $corner $worst $port $early_ps $late_ps $median [llength $ratios]]
finish
