# Threshold swaps on the routed top
# The kit's SLVT, LVT and RVT cells differ only in their implant layers, so a
# swap keeps every placement, wire and via as routed and the extracted
# parasitics stand. The fifth pass's top was left with setup -16.4 ps at SS,
# hold -2.1 ps at FF and two pins over the slew limit after detailed routing,
# where the global route's estimate had read them met. VT_ECO_STEP names the
# session's step, and each session reads VT_ECO_INPUT and writes
# VT_ECO_OUTPUT in RESULTS_DIR. Every swap is logged in vt_eco_swaps.txt.
source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(VT_ECO_STEP)
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)
set mode [expr {[info exists ::env(VT_ECO_MODE)] ? $::env(VT_ECO_MODE) : "F"}]

proc fail {message} {
  puts "vt_eco: $message"
  exit 1
}

# The design with the mode's constraints and the extracted wires
proc load_timed {odb mode} {
  set sdc $::env(PROJECT_DIR)/constraints/cca_top_$mode.sdc
  if {![file exists $sdc]} { fail "no constraints $sdc" }
  set ::clock_tree_built 1
  # one copy a session: the slacks sessions run side by side
  set copy vt_eco_$::env(CORNERS)_$mode.sdc
  file copy -force $sdc $::env(RESULTS_DIR)/$copy
  load_design $odb $copy
  set ::block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/vt_eco.spef
  if {![file exists $spef]} { fail "no $spef: run the extract step first" }
  read_spef $spef
  set_propagated_clock [all_clocks]
}

# The cell's name without its threshold, and the threshold
proc split_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} { return [list $base $vt] }
  return {}
}

set faster {R L L SL}
set slower {SL L L R}

# Standard cells that the ECO may swap: logic on data nets only; clock tree
# cells, clock gates, flip-flops, the tree hook's fixed buffers and cells
# on a clock net stay as they are.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} { return 0 }
  if {[$master isSequential]} { return 0 }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE|FILL|DECAP|TAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return 0 }
  }
  set pin [get_pins -quiet [$inst getName]/*]
  foreach p $pin {
    if {[sta::is_clock $p]} { return 0 }
  }
  return 1
}

# The worst slack over a cell's output pins, and a flop's data inputs too,
# so that its guard covers the paths that it captures
proc cell_slack {inst side} {
  set worst 1e30
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && !($sequential && [$iterm isInputSignal])} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Guard files of the other corner: instance -> worst slack in ps over modes
proc read_guards {corner} {
  set guards [dict create]
  set files [glob -nocomplain $::env(RESULTS_DIR)/vt_${corner}_*.slack]
  if {[llength $files] != 3} { fail "expected the slack files of F, E and shift at $corner, found [llength $files]" }
  foreach file $files {
    set in [open $file]
    set header [gets $in]
    if {$header ne "# vt_eco slacks"} { fail "$file is not a slack file" }
    while {[gets $in line] >= 0} {
      lassign $line name slack
      if {![dict exists $guards $name] || $slack < [dict get $guards $name]} {
        dict set guards $name $slack
      }
    }
    close $in
  }
  return $guards
}

proc read_swaps {} {
  set swaps [dict create]
  set file $::env(RESULTS_DIR)/vt_eco_swaps.txt
  if {[file exists $file]} {
    set in [open $file]
    while {[gets $in line] >= 0} {
      lassign $line step name from to
      dict lappend swaps $name $step
    }
    close $in
  }
  return $swaps
}

proc swap {inst to step} {
  set from [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  set out [open $::env(RESULTS_DIR)/vt_eco_swaps.txt a]
  puts $out [list $step [$inst getName] $from $to]
  close $out
  return 1
}

# Nets of the pins and ports over the slew limit, from the checks' report
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { fail "slew report names $name, which is no cell pin" }
      lappend found [$iterm getNet]
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "slew report names $name, which is no cell pin or port" }
    lappend found [$bterm getNet]
  }
  return $found
}

# Cells that drive a pin of a path under the margin, by name
proc failing_cells {side margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} { dict set found [$inst getName] $inst }
    }
  }
  return $found
}

switch $step {
  extract {
    # parasitics, with the via resistances of the platform's setRC.tcl
    load_design $::env(VT_ECO_INPUT) 6_final.sdc
    set tech [ord::get_db_tech]
    set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
    set vias 0
    while {[gets $rc line] >= 0} {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
      }
    }
    close $rc
    if {$vias == 0} { fail "no via resistance in setRC.tcl" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/vt_eco.spef
    file delete -force $results/vt_eco_swaps.txt
  }
  slacks {
    # cells under VT_ECO_GUARD_LIST ps: setup at slow, hold at fast
    load_timed $::env(VT_ECO_INPUT) $mode
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    report_worst_slack -$side
    set limit $::env(VT_ECO_GUARD_LIST)
    set out [open $results/vt_${corner}_$mode.slack w]
    puts $out "# vt_eco slacks"
    set listed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set slack [cell_slack $inst $side]
      if {$slack < $limit} {
        puts $out [list [$inst getName] [format %.2f $slack]]
        incr listed
      }
    }
    close $out
    puts "vt_eco: $listed cells under $::env(VT_ECO_GUARD_LIST) ps ($side, $corner, $mode)"
  }
  setup {
    # faster cells on failing paths and slow drivers, hold guarded
    if {$corner ne "slow"} { fail "the setup step runs at slow" }
    load_timed $::env(VT_ECO_INPUT) $mode
    set guards [read_guards fast]
    set guard [expr {$::env(VT_ECO_HOLD_GUARD)}]
    set margin $::env(VT_ECO_SETUP_MARGIN)
    set_max_transition $::env(VT_ECO_SLEW) [current_design]
    set total 0
    for {set round 1} {$round <= $::env(VT_ECO_ROUNDS)} {incr round} {
      set candidates [failing_cells max $margin]
      # drivers of pins and ports over the slew limit
      foreach net [slew_violator_nets] {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set candidates [[$iterm getInst] getName] [$iterm getInst]
          }
        }
      }
      set swapped 0
      dict for {name inst} $candidates {
        if {![swappable $inst]} continue
        set parts [split_master [[$inst getMaster] getName]]
        if {![llength $parts]} continue
        lassign $parts base vt
        if {$vt eq "SL"} continue
        if {[dict exists $guards $name] && [dict get $guards $name] < $guard} continue
        if {[swap $inst $base[dict get $faster $vt] setup_$mode]} { incr swapped }
      }
      incr total $swapped
      puts "vt_eco: round $round, $swapped cells faster"
      report_worst_slack -max
      report_tns
      if {$swapped == 0 || [sta::worst_slack -max] >= $margin} break
    }
    report_check_types -max_slew -violators
    puts "vt_eco: $total cells faster at slow in $mode"
    write_db $results/$::env(VT_ECO_OUTPUT)
  }
  hold {
    # slower cells on failing paths, setup guarded, none that setup swapped
    if {$corner ne "fast"} { fail "the hold step runs at fast" }
    load_timed $::env(VT_ECO_INPUT) $mode
    set guards [read_guards slow]
    set swaps [read_swaps]
    set guard [expr {$::env(VT_ECO_SETUP_GUARD)}]
    set margin $::env(VT_ECO_HOLD_MARGIN)
    set total 0
    for {set round 1} {$round <= $::env(VT_ECO_ROUNDS)} {incr round} {
      set candidates [failing_cells min $margin]
      set swapped 0
      dict for {name inst} $candidates {
        if {![swappable $inst]} continue
        if {[dict exists $swaps $name]} continue
        set parts [split_master [[$inst getMaster] getName]]
        if {![llength $parts]} continue
        lassign $parts base vt
        if {$vt eq "R"} continue
        if {![dict exists $guards $name]} {
          # not listed: setup slack at or over the list's bound everywhere
        } elseif {[dict get $guards $name] < $guard} {
          continue
        }
        if {[swap $inst $base[dict get $slower $vt] hold_$mode]} {
          incr swapped
          dict set swaps $name hold_$mode
        }
      }
      incr total $swapped
      puts "vt_eco: round $round, $swapped cells slower"
      report_worst_slack -min
      if {$swapped == 0 || [sta::worst_slack -min] >= $margin} break
    }

    # A path whose cells are all RVT already, or were made faster for
    # setup, can still miss by a ps or two. Its capturing flop then goes one
    # threshold slower: the kit's RVT scan flop asks 3 to 4 ps less hold for
    # a falling input at FF than the LVT one, and its guard covers the
    # setup of the paths that it captures and launches.
    set flops 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![[$inst getMaster] isSequential]} continue
      set parts [split_master [[$inst getMaster] getName]]
      if {![llength $parts] || ![regexp {^(SDF|DFF)} [lindex $parts 0]]} continue
      lassign $parts base vt
      if {$vt eq "R" || [dict exists $swaps [$inst getName]]} continue
      if {[dict exists $guards [$inst getName]] && [dict get $guards [$inst getName]] < $guard} continue
      if {[swap $inst $base[dict get $slower $vt] hold_flop_$mode]} {
        incr flops
        dict set swaps [$inst getName] hold_flop_$mode
      }
    }
    puts "vt_eco: $flops capturing flops slower"
    report_worst_slack -min
    puts "vt_eco: [expr {$total + $flops}] cells slower at fast in $mode"

    # Cells that the setup step made faster on a path still under the
    # margin, for the revert step at slow, where their setup slack is known
    set out [open $results/vt_eco_revert_$mode.txt w]
    set listed {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [$inst getName] in $listed} continue
        if {[dict exists $swaps [$inst getName]] && [string match setup_* [lindex [dict get $swaps [$inst getName]] end]]} {
          lappend listed [$inst getName]
          puts $out [list [$inst getName]]
        }
      }
    }
    close $out
    puts "vt_eco: [llength $listed] cells made faster for setup on hold paths under $margin ps"
    write_db $results/$::env(VT_ECO_OUTPUT)
  }
  revert {
    # Each listed cell goes back one threshold where every path through it
    # keeps the setup guard at slow in F, the mode that the setup step
    # served. A slower cell only adds hold slack.
    if {$corner ne "slow"} { fail "the revert step runs at slow" }
    load_timed $::env(VT_ECO_INPUT) $mode
    set guard [expr {$::env(VT_ECO_SETUP_GUARD)}]
    set files [glob -nocomplain $results/vt_eco_revert_*.txt]
    if {[llength $files] != 3} { fail "expected the revert lists of F, E and shift, found [llength $files]" }
    set names {}
    foreach file $files {
      set in [open $file]
      while {[gets $in line] >= 0} {
        set name [lindex $line 0]
        if {$name ni $names} { lappend names $name }
      }
      close $in
    }
    set reverted 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "revert list names $name, which is not in the design" }
      set parts [split_master [[$inst getMaster] getName]]
      if {![llength $parts]} continue
      lassign $parts base vt
      if {$vt eq "R"} continue
      set from [[$inst getMaster] getName]
      swap $inst $base[dict get $slower $vt] revert_$mode
      if {[cell_slack $inst max] < $guard} {
        swap $inst $from revert_undo_$mode
        continue
      }
      incr reverted
    }
    report_worst_slack -max
    puts "vt_eco: $reverted of [llength $names] listed cells one threshold slower at slow in $mode"
    write_db $results/$::env(VT_ECO_OUTPUT)
  }
  final {
    load_design $::env(VT_ECO_INPUT) 6_final.sdc
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
  }
  default {
    fail "unknown step $step"
  }
}
