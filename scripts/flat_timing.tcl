# Flat timing and clock checks of cca_top with its four partitions, one mode and corner a session (OpenSTA)

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set develop [expr {[info exists ::env(FLAT_DEVELOP)] && $::env(FLAT_DEVELOP) eq "1"}]
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures 0

# One line per figure. Slacks pass at or above the limit, the others at or below it.
proc figure {name value limit {kind slack}} {
  set name ${name}_${::mode}_${::corner}_ps
  switch $kind {
    slack { set pass [expr {$value >= $limit}] }
    most { set pass [expr {$value <= $limit}] }
    spread { set pass [expr {abs($value) <= $limit}] }
  }
  if {!$pass} { incr ::failures }
  puts [format "FIGURE %s %.1f %s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

# Figures without a limit at this corner or in this mode
proc record {name value} {
  puts [format "REPORT %s_%s_%s_ps %.1f" $name $::mode $::corner $value]
}

proc missing {what} {
  incr ::failures
  puts "MISSING $what"
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  puts "SESSION $::mode $::corner $verdict"
  exit [expr {$::failures ? 1 : 0}]
}

foreach variable {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}
puts "NOTE mode $mode, corner $corner, top netlist $FLAT_TOP_NETLIST, partition netlist $FLAT_PARTITION_NETLIST"

# Liberty
# The SRAM views are typical only, so they are read at both corners. The SDC
# derates them by 10% instead of 5%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
set srams {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
foreach sram $srams {
  lappend libraries $lib_dir/$sram.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    missing "Liberty $library"
    finish
  }
  read_liberty $library
}

# netlists
foreach netlist [list $FLAT_PARTITION_NETLIST $FLAT_TOP_NETLIST] {
  if {$netlist eq "" || ![file readable $netlist]} {
    missing "netlist '$netlist'"
    finish
  }
  read_verilog $netlist
}
if {[catch {link_design cca_top} message]} {
  missing "link of cca_top: $message"
  finish
}

# OpenSTA links an unknown module as a black box with only a warning.
set black_boxes {}
set copies {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "cca_radio"} { lappend copies [get_full_name $cell] }
  } elseif {[get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes]} {
  missing "link: [llength $black_boxes] instances without a cell, first [lrange $black_boxes 0 4]"
}
set partitions {u_radio0 u_radio1 u_radio2 u_radio3}
if {[lsort $copies] ne $partitions} {
  missing "link: partitions linked as modules are '$copies', expected $partitions"
  finish
}
puts "NOTE linked cca_top flat, with [join $partitions {, }] as copies of the cca_radio module"

# parasitics
proc read_parasitics {spef {instance ""}} {
  if {$spef eq "" || ![file readable $spef]} {
    missing "SPEF '$spef'[expr {$instance eq "" ? "" : " for $instance"}]"
    return
  }
  set options {}
  if {$instance ne ""} { set options [list -path $instance] }
  if {[catch {read_spef {*}$options $spef} message]} {
    missing "SPEF $spef: $message"
  }
}

read_parasitics $FLAT_TOP_SPEF
foreach instance $partitions {
  read_parasitics $FLAT_PARTITION_SPEF $instance
}
if {$failures} { finish }

# The report lists drivers without parasitics, then drivers that reach some
# of their loads only. One without parasitics that drives no load is a
# floating output (clock tree dummy loads, unused SRAM bits), which has no net
# to extract.
set unannotated {}
set partial {}
set section ""
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partially"} {
    lappend partial $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
    lappend unannotated $name
  }
}
puts "NOTE [llength $unannotated] loaded nets without parasitics, [llength $partial] with some loads left out"
if {[llength $unannotated]} {
  missing "parasitics on [llength $unannotated] loaded nets, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  missing "parasitics to some loads of [llength $partial] nets, first [lrange $partial 0 4]"
}

# constraints
# On a layout, the mode's hand-off SDC of the top (FLAT_SDC, written by make
# views from the same database): its port budgets are tied to the registers
# that the top's own timing takes as reference (the one nearest the mean clock
# arrival over the top's registers, macros left out). The project's SDC would
# take the mean over both levels' registers here, which arrives earlier (at
# FF in shift 393.6 against 399.9 ps in the seventh pass), and so would time
# every port against a different contract from the one handed off. Each
# reference pin must be found in the flat netlist, else the budget would be
# set without it. On development inputs the project's SDC is read, where
# at_mean_arrival finds no tree and gives no reference pin.
# The hand-off SDC's early derate on the partition's timing view (a lib cell
# of the view's library, cca_radio_MODE_slow/cca_radio) finds no such library
# here, where the partitions are netlists, and sets nothing; the partitions'
# cells take the global derate of the same SDC.
# Nothing is timed before the SDC's set_load, so the loads need no second
# SPEF read. A second read of the top's SPEF would also drop the partitions'
# part of every net that crosses their boundary.
set ::clock_tree_built 1
cd $root
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : ""}]
if {$sdc eq "" || ![file readable $sdc]} {
  missing "SDC '$sdc'"
  finish
}
puts "NOTE constraints $sdc"
if {!$develop} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set absent {}
  set names {}
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    lappend names $name
    if {[get_pins -quiet $name] eq ""} { lappend absent $name }
  }
  if {![llength $references]} {
    missing "reference pins in $sdc"
    finish
  }
  if {[llength $absent]} {
    missing "[llength $absent] reference pins of $sdc in the netlist, first [lrange $absent 0 2]"
    finish
  }
  puts "NOTE port budgets against [llength $names] reference pins: [join $names {, }]"
}
if {[catch {read_sdc $sdc} message]} {
  missing "$sdc: $message"
  finish
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
# The partitions' own crossings. Seen through their timing views, the top's
# SDC needs only the core_clk to rx_clk bound; flat, the paths from each
# rx_clk into core_clk inside a partition (the FIFO's Gray pointers, its reset
# handshake and the words read after their pointer is synchronized) come into
# view too. They get the bound and reason of the partition's SDC
# (constraints/cca_radio_F.sdc and _E.sdc): one core period, no hold check.
if {$mode in {F E}} {
  # A generated clock takes its period from its master only when the
  # generated clocks are brought up to date, which the hand-off SDC, unlike
  # the project's helper, does not do.
  sta::update_generated_clks
  set flat_core_period [get_property [get_clocks core_clk] period]
  if {!($flat_core_period > 0)} {
    missing "a period of core_clk (read '$flat_core_period')"
    finish
  }
  foreach instance $partitions {
    set radio [string range $instance end end]
    set_max_delay $flat_core_period -ignore_clock_latency -from [get_clocks rx_clk$radio] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$radio] -to [get_clocks core_clk]
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  missing "time unit of ps (the library gives '[string trim [lindex [split $units \n] 0]]')"
  finish
}

# Each worst path goes to a report of its own, with one line in the log.
proc save {name text} {
  set file [open $::reports/$name.rpt w]
  puts $file $text
  close $file
  set start ?
  set end ?
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  puts "PATH $name $::mode $::corner $start -> $end ($::reports/$name.rpt)"
}

# setup and hold

foreach {check side} {setup max hold min} {
  with_output_to_variable worst "report_worst_slack -$side -digits 1"
  with_output_to_variable total "report_tns -$side -digits 1"
  if {![regexp {worst slack \S+ (\S+)} $worst -> wns] || ![regexp {tns \S+ (\S+)} $total -> tns]} {
    missing "$check slack report"
    continue
  }
  figure ${check}_wns $wns 0
  figure ${check}_tns $tns 0
  with_output_to_variable path "report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  save $check $path
}

# Clock arrivals
# report_arrival gives '(CLOCK ^) r EARLY:LATE f EARLY:LATE' for each source
# edge. The result is the early and late arrival of the clock's given edge at
# the pin, whichever way it arrives there.
proc arrival {pin clock mark} {
  with_output_to_variable text "report_arrival $pin"
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $edge ne $mark} continue
    if {$rise_late ne "---"} { return [list $rise_early $rise_late] }
    if {$fall_late ne "---"} { return [list $fall_early $fall_late] }
  }
  return {}
}

proc clocks_at {pin} {
  with_output_to_variable text "report_arrival $pin"
  set clocks {}
  foreach {line clock} [regexp -all -inline -line {^\((\S+) [\^v]\)} $text] {
    lappend clocks $clock
  }
  return [lsort -unique $clocks]
}

# {pin early late sram mark} for every register clock pin that the clock
# reaches. all_registers also returns the pins behind a scan mux that case
# analysis closes (a partition's rx_clk registers for core_clk), and those are
# counted apart.
proc register_arrivals {clock} {
  set found {}
  set closed 0
  set tree_nodes 0
  foreach {direction mark} {rise ^ fall v} {
    foreach pin [all_registers -${direction}_clock $clock -clock_pins] {
      # Clock gates and the cfg_clk divider are nodes of the trees, not
      # their sinks.
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]] || [string match {*u_clock_ctrl/divider$*} [get_full_name $cell]]} {
        incr tree_nodes
        continue
      }
      set times [arrival $pin $clock $mark]
      if {![llength $times]} {
        incr closed
        continue
      }
      set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::srams}]
      lappend found [list [get_full_name $pin] {*}$times $sram $mark]
    }
  }
  puts "NOTE $clock reaches [llength $found] register clock pins, and $closed more only through a constant or disabled arc ($tree_nodes clock gate and divider pins left out)"
  return $found
}

proc latest {arrivals} { tcl::mathfunc::max {*}[lmap one $arrivals { lindex $one 2 }] }
proc earliest {arrivals} { tcl::mathfunc::min {*}[lmap one $arrivals { lindex $one 2 }] }
proc middle {one} { expr {([lindex $one 1] + [lindex $one 2]) / 2.0} }
proc mean {arrivals} { expr {[tcl::mathop::+ {*}[lmap one $arrivals { middle $one }]] / [llength $arrivals]} }

# clock checks
# The limits are at SS in F and E, and the fast corner's figures are reported
# beside them. Insertion and skew count every register clock pin, SRAM clock
# pins included, and the SRAM pins' arrivals are also reported apart.
proc insertion {name arrivals source_late limit} {
  set value [expr {[latest $arrivals] - $source_late}]
  if {$::corner eq "slow"} { figure ${name}_insertion $value $limit most } else { record ${name}_insertion $value }
}

proc skew {name arrivals limit} {
  if {![llength $arrivals]} {
    missing "clock pins for $name skew"
    return
  }
  set value [expr {[latest $arrivals] - [earliest $arrivals]}]
  if {$::corner eq "slow"} { figure ${name}_skew $value $limit most } else { record ${name}_skew $value }
}

if {$mode in {F E}} {
  puts "NOTE insertion: the latest late arrival at a register clock pin, SRAM clock pins included, minus the late arrival at the source pin"
  puts "NOTE skew: the latest minus the earliest late arrival among the register clock pins, SRAM clock pins included"

  # The glitch-free mux output is the last cell in u_clock_mux ahead of the
  # core_clk scan mux. Repair can put buffers between them (the fourth pass's
  # top had two), so the search runs nine pin levels deep and keeps the
  # output pin whose fanout holds no other such pin.
  set core_source [lindex [get_property [get_clocks core_clk] sources] 0]
  set source_cell [get_full_name [get_cells -of_objects $core_source]]
  set reaching {}
  foreach pin [get_pins -hierarchical */u_clock_mux/* -filter "direction==output"] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set fanout [lmap load [get_fanout -from $pin -pin_levels 9 -flat] {get_full_name $load}]
    foreach load $fanout {
      if {[get_full_name [get_cells -of_objects [get_pins $load]]] eq $source_cell} {
        lappend reaching [list [get_full_name $pin] $fanout]
        break
      }
    }
  }
  set mux_output {}
  foreach candidate $reaching {
    set last 1
    foreach other $reaching {
      if {[lindex $other 0] ne [lindex $candidate 0] && [lindex $other 0] in [lindex $candidate 1]} {
        set last 0
      }
    }
    if {$last} { lappend mux_output [get_pins [lindex $candidate 0]] }
  }
  set master [lsearch -all -inline -not [clocks_at [lindex $mux_output 0]] core_clk]
  if {[llength $mux_output] != 1 || [llength $master] != 1} {
    missing "one clock mux output with one clock (found pins '[lmap pin $mux_output {get_full_name $pin}]', clocks '$master')"
  } else {
    set mux_late [lindex [arrival $mux_output $master ^] 1]
    puts "NOTE core_clk source: [get_full_name $mux_output] ($master), late arrival $mux_late ps"
    set core_arrivals [register_arrivals core_clk]
    set sram_arrivals [lsearch -all -inline -index 3 $core_arrivals 1]
    if {![llength $core_arrivals] || ![llength $sram_arrivals]} {
      missing "core_clk register or SRAM clock pins"
    } else {
      insertion core_clk $core_arrivals $mux_late 600
      skew core_clk $core_arrivals 100
      foreach instance $partitions {
        skew core_clk_$instance [lsearch -all -inline -glob -index 0 $core_arrivals $instance/*] 80
      }
      record core_clk_sram_earliest [expr {[earliest $sram_arrivals] - $mux_late}]
      record core_clk_sram_latest [expr {[latest $sram_arrivals] - $mux_late}]
      set registers [lsearch -all -inline -index 3 $core_arrivals 0]
      record core_clk_register_earliest [expr {[earliest $registers] - $mux_late}]
      record core_clk_register_latest [expr {[latest $registers] - $mux_late}]
    }
  }

  set cfg_source [lindex [get_property [get_clocks cfg_clk] sources] 0]
  set cfg_late [lindex [arrival $cfg_source cfg_clk ^] 1]
  set cfg_arrivals [register_arrivals cfg_clk]
  if {$cfg_late eq "" || ![llength $cfg_arrivals]} {
    missing "cfg_clk source or register clock pins"
  } else {
    puts "NOTE cfg_clk source: [get_full_name $cfg_source], late arrival $cfg_late ps"
    insertion cfg_clk $cfg_arrivals $cfg_late 420
  }

  foreach radio {0 1 2 3} {
    set rx_arrivals [register_arrivals rx_clk$radio]
    set port_late [lindex [arrival [get_ports rx_clk$radio] rx_clk$radio ^] 1]
    if {$port_late eq "" || ![llength $rx_arrivals]} {
      missing "rx_clk$radio port or register clock pins"
      continue
    }
    insertion rx_clk$radio $rx_arrivals $port_late 350
  }
}

# forwarded clocks
# Each forwarded clock's arrival at its port, against the mean arrival at the
# registers that launch the interface's outputs. Both are taken midway between
# the early and late arrival. The 30 ps limit is the spread about the mean that
# sign-off allows port registers on ASAP7.
set mac_outputs [get_ports {mac_busy* mac_event* mac_valid*}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid}]
foreach {forwarded outputs} [list core_clk_out $mac_outputs cfg_clk_out $axi_outputs] {
  set port_times [arrival [get_ports $forwarded] $forwarded ^]
  set launch {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} continue
    foreach clock [clocks_at $pin] {
      set times [arrival $pin $clock ^]
      if {[llength $times]} { lappend launch [list [get_full_name $pin] {*}$times 0 ^] }
    }
  }
  if {![llength $port_times] || ![llength $launch]} {
    missing "$forwarded arrival or its port registers"
    continue
  }
  set offset [expr {[middle [list $forwarded {*}$port_times]] - [mean $launch]}]
  puts "NOTE $forwarded at its port [format %.1f [middle [list $forwarded {*}$port_times]]] ps, [llength $launch] port registers at a mean of [format %.1f [mean $launch]] ps"
  if {$mode in {F E} && $corner eq "slow"} {
    figure ${forwarded}_offset $offset 30 spread
  } else {
    record ${forwarded}_offset $offset
  }
}

# interfaces against the forwarded clocks
# The outputs get a second output delay on the forwarded clock, so that the
# SDC's own budgets stay in the reports above. Inputs keep the SDC's budgets.
if {$mode in {F E}} {
  set core_period [get_property [get_clocks core_clk] period]
  set cfg_period [get_property [get_clocks cfg_clk] period]
  set_output_delay -clock core_clk_out -max [expr {0.45 * $core_period}] -add_delay $mac_outputs
  set_output_delay -clock core_clk_out -min 0 -add_delay $mac_outputs
  set_output_delay -clock cfg_clk_out -max [expr {0.5 * $cfg_period}] -add_delay $axi_outputs
  set_output_delay -clock cfg_clk_out -min 0 -add_delay $axi_outputs
  foreach {interface forwarded} {mac core_clk_out axi cfg_clk_out} {
    foreach {check side} {setup max hold min} {
      with_output_to_variable path "report_checks -to \[get_clocks $forwarded\] -path_delay $side -format full_clock_expanded -digits 1"
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
        missing "$interface $check path against $forwarded"
        continue
      }
      figure ${interface}_${check}_slack $slack 0
      save ${interface}_$check $path
    }
  }
}

# Viterbi add-compare-select loop
if {$mode eq "F" && $corner eq "slow"} {
  set metrics {}
  foreach cell [all_registers -cells] {
    if {[regexp {u_acs/.*metric_register} [get_full_name $cell]]} { lappend metrics $cell }
  }
  puts "NOTE [llength $metrics] ACS metric registers"
  if {![llength $metrics]} {
    missing "ACS metric registers"
  } else {
    foreach {direction options} [list from [list -from $metrics] to [list -to $metrics] loop [list -from $metrics -to $metrics]] {
      with_output_to_variable path [list report_checks {*}$options -path_delay max -format full_clock_expanded -digits 1]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
        missing "ACS setup path ($direction)"
        continue
      }
      figure acs_${direction}_setup_slack $slack 0
      save acs_$direction $path
    }
  }
}

if {$develop} {
  missing "parasitics: a development run on placement estimates, never a result"
}
finish
