# Before repair_design: the scan ports that buffer_ports passed over
# buffer_ports leaves out inputs under case analysis, such as scan_en, which
# the functional constraints hold at 0, and inputs that had no load when it
# ran, such as a scan_in port whose chain the stitching connected after it.
# Each such port gets an input buffer here, and scan_en is left free, so
# that repair_design builds the fanout tree of its thousands of scan enables.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT"} continue
  if {$name ne "scan_en" && $name ne "scan_mode" && ![string match {scan_in\[*} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer_[regsub -all {[][]} $name _]
  incr buffered
  puts "$name: input buffer added ahead of [llength $loads] loads"
}
puts "$buffered scan ports buffered"
