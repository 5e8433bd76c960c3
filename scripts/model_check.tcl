# Port slacks of one level, mode and corner in the chip's context, by its model or its netlist (OpenSTA)

set level $::env(MODEL_CHECK_LEVEL)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set kind $::env(MODEL_CHECK_KIND)
set views $::env(MODEL_CHECK_VIEWS)
set context $::env(MODEL_CHECK_CONTEXT)
set wrapper $::env(MODEL_CHECK_WRAPPER)
set output $::env(MODEL_CHECK_OUTPUT)

proc stop {message} {
  puts "ERROR $message"
  exit 1
}

proc readable {file} {
  if {![file readable $file]} { stop "cannot read $file" }
  return $file
}

puts "NOTE $level $mode $corner $kind"

# Liberty
# The model's late and early tables go to the late and early analysis. The
# netlist takes the kit's cells of the corner and the typical-only SRAM views.
if {$kind eq "model"} {
  read_liberty -max [readable $views/$level/${level}_${mode}_${corner}.lib]
  read_liberty -min [readable $views/$level/${level}_${mode}_${corner}_early.lib]
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [readable $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz]
    }
    read_liberty [readable $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
  }
  if {$level eq "cca_top"} {
    foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
      read_liberty [readable $lib_dir/$sram.lib]
    }
  }
  read_verilog [readable $views/$level/$level.v]
}

# design
# The model is linked under a wrapper (chip, instance u_block) whose ports
# carry the block's names. The netlist is linked as the top itself, so that
# its SPEF covers the wire from each port inward (under a wrapper OpenSTA
# leaves the port nets without it), and the context names its ports alike.
if {$kind eq "model"} {
  read_verilog [readable $wrapper]
  if {[catch {link_design chip} message]} { stop "link of chip: $message" }
} else {
  if {[catch {link_design $level} message]} { stop "link of $level: $message" }
}

# OpenSTA links an unknown module or cell as a black box with a warning only.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} { stop "[llength $black_boxes] cells without a library cell, first [lrange $black_boxes 0 4]" }
if {$kind eq "model" && [get_property [get_cells u_block] is_hierarchical]} { stop "u_block is not the model's cell" }
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} { stop "units are not ps and fF: $units" }

# parasitics
# The top's SPEF goes on the design and the partition's under each u_radioN.
if {$kind eq "netlist"} {
  set parasitics [list {} $views/$level/${level}_$corner.spef]
  if {$level eq "cca_top"} {
    foreach radio {0 1 2 3} {
      lappend parasitics u_radio$radio $views/cca_radio/cca_radio_$corner.spef
    }
  }
  foreach {instance spef} $parasitics {
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$path [readable $spef]} message]} { stop "SPEF $spef: $message" }
  }

  # Every loaded net must have parasitics, but for the outputs that drive
  # nothing and the tie cells.
  set missing {}
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        lappend missing $name
        continue
      }
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} { stop "parasitics on [llength $missing] loaded nets, first [lrange $missing 0 4]" }
}

# context
# No derates in either run: the model carries none.
set sdc_files [list $context/${level}_$mode.sdc $context/${level}_${mode}_$kind.sdc]
foreach sdc $sdc_files {
  if {[catch {read_sdc [readable $sdc]} message]} { stop "$sdc: $message" }
}
sta::set_recovery_removal_checks_enabled 1
with_output_to_variable setup_report { check_setup -generated_clocks -loops -multiple_clock }
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} { puts "NOTE check_setup: $line" }
}

# clock relations, for the record
sta::update_generated_clks
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  puts [format "NOTE clock %s period %.1f at %s" [get_name $clock] [get_property $clock period] \
          [join [lmap pin $source {get_full_name $pin}]]]
}

# worst slack by port and check
# The block has no path from an input to an output port, so such a path
# stops the session instead of being counted as either.
set roles {setup setup hold hold recovery recovery removal removal {output setup} output_max {output hold} output_min}
set out [open $output w]
puts $out "NOTE $level $mode $corner $kind"
set timed 0
set ports [concat [lsort [lmap port [all_inputs] {get_full_name $port}]] \
              [lsort [lmap port [all_outputs] {get_full_name $port}]]]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set worst [dict create]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1]
  }
  foreach end $ends {
    set role [$end check_role]
    if {![dict exists $roles $role]} {
      stop "path from or to $name with check '$role'"
    }
    if {$direction eq "input" && [$end is_output_delay]} {
      stop "feedthrough from $name to [get_full_name [[$end vertex] pin]]"
    }
    set check [dict get $roles $role]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  if {![dict size $worst]} {
    puts $out "UNTIMED $name $direction"
    continue
  }
  incr timed
  foreach check [lsort [dict keys $worst]] {
    puts $out [format "SLACK %s %s %.1f" $name $check [dict get $worst $check]]
  }
}
puts $out "END $level $mode $corner $kind ports [llength $ports] timed $timed"
close $out
puts "NOTE $timed of [llength $ports] ports timed"
exit 0
