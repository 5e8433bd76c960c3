# Late and early timing models of one mode and corner
# Each corner has a session of its own, because with several corners loaded
# the fast model gets the slow delays.
#
# The partition's session (OpenROAD) reads its final database and SPEF. The
# top's (sta) reads the hand-off netlist, which holds the top and the
# partition's module (VIEW_NETLIST), with the top's SPEF on the top and the
# partition's (VIEW_PARTITION_SPEF) under each of its instances
# (VIEW_PARTITIONS), as flat timing does. On the partition's models, the
# top's models took each partition's input checks as the scalars of a 20 ps
# edge at its pins, and its clock-to-output as lumped loads, where the scan
# chains reach the partitions over long resistive wires: the shift models
# then read scan_in[15]'s setup 51.3 ps better than the netlist at SS, and
# scan_out[6] to scan_out[10] up to 17.2 ps early (run model-check-23).
source $::env(PROJECT_DIR)/flow/views/libraries.tcl
set corner $::env(VIEW_CORNER)
set parasitics [list {} $::env(VIEW_SPEF)]
if {[info exists ::env(VIEW_NETLIST)]} {
  suppress_msg 1212
  read_view_libraries $corner
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)
  foreach instance $::env(VIEW_PARTITIONS) {
    lappend parasitics $instance $::env(VIEW_PARTITION_SPEF)
  }
} else {
  source $::env(PLATFORM_TCL)
  read_view_libraries $corner
  read_db $::env(RESULTS_DIR)/6_final.odb
}

# Reading the top's SPEF again leaves the nets into the partitions without
# their inner part (1,518 drivers partly annotated at SS, run
# spef-reread-26), so every file is read again each time.
proc read_parasitics {} {
  global parasitics
  foreach {instance spef} $parasitics {
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# The model is written without port drivers, port loads or port budgets.
# write_timing_model would count the driving cell into every arc, and the
# SDC's 10 fF output load too, on top of the load that each table is indexed
# by. The partition's constraints leave the drivers out for a timing view,
# and the rest is dropped here. The budgets would only stand in the way of
# the arrivals measured below.
set ::timing_view 1
set ::clock_tree_built 1
set dropped {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $dropped {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command $dropped {
  rename $command {}
  rename view_$command $command
}

# In F and E scan_en stays free, as in the partition's views for the flow,
# so that those models hold the scan arcs beside the functional ones. The
# shift model keeps it at 1.
if {$::env(VIEW_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# write_timing_model gives arcs only against clocks defined at ports. The
# top's generated clocks are removed, last defined first, so that the PLL
# clock that the mux passes in this mode (scan_clk in shift) is the one at
# the registers, at core_clk_out and at cfg_clk_out. The cfg_clk arcs are
# measured further down.
foreach clock [lreverse [all_clocks]] {
  if {[$clock is_generated]} {
    delete_generated_clock $clock
  }
}

# The model carries the tree's own insertion, and the chip adds its own at
# the clock pins. Every pin is written for the 20 ps edge that the
# integration notes ask of the chip.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_transition 20 [all_inputs]

set library $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$corner
set model $::env(VIEW_DIR)/$library
write_timing_model -library_name $library $model.written

# clock-to-output tables
# write_timing_model writes each clock-to-output arc from the late path, and
# moves it along the load axis by the driver's own table, which leaves out
# the delay that a load adds on the wire between the driver and the pin (the
# partition's scan_out[3] read 26 ps early at 10 fF in shift). Both models
# therefore take every clock-to-output table from arrivals measured here,
# with no derate, the latest for the late model and the earliest for the
# early one, at each load added at the pin. Every output has one related
# clock. A clock that passes to an output (core_clk_out) rises from the
# clock's rising edge and falls from its falling edge.
unset_timing_derate
set arcs [exec python3 $::env(PROJECT_DIR)/scripts/liberty_model.py arcs $model.written]
set arrivals_file $::env(REPORTS_DIR)/$library.arrivals
set arrivals [open $arrivals_file w]

set outputs {}
foreach line [split $arcs "\n"] {
  if {[lindex $line 0] eq "axis"} {
    set loads [concat 0 [lrange $line 1 end]]
  } else {
    lassign $line - port related type
    dict lappend outputs $port [list $related $type]
  }
}

proc measure_outputs {outputs loads} {
  global arrivals
  foreach load $loads {
    # The SPEF is read again after each load, because OpenSTA keeps a port
    # net's reduced parasitics through set_load (the partition's
    # hist_wdata[58] stayed at 334 ps from 0 to 5.76 fF and read 342 ps at
    # 11.52 fF; with the SPEF read again it gives 349 ps at 5 fF and 364 ps
    # at 10 fF, as sta on the netlist does).
    set_load $load [get_ports [dict keys $outputs]]
    read_parasitics
    sta::find_timing_cmd 1
    dict for {port arcs} $outputs {
      set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] end]
      foreach arc $arcs {
        lassign $arc related type
        set edge_time 0.0
        if {$type eq "falling_edge"} {
          set edge_time [expr {[get_property [get_clocks $related] period] / 2.0}]
        }
        foreach edge {rise fall} {
          foreach side {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path eq "NULL" || $path eq ""} {
              continue
            }
            set arrival [expr {[$path arrival] * 1e12 - $edge_time}]
            set slew [get_property [get_ports $port] slew_${side}_$edge]
            puts $arrivals [format "table %s %s %s %s %s %s %.5f %.5f" $port $related $type $edge $side $load \
                              $arrival $slew]
          }
        }
      }
    }
  }
  set_load 0 [get_ports [dict keys $outputs]]
}
measure_outputs $outputs $loads

# AXI4-Lite arcs against the PLL clock
# cfg_clk is core_clk divided inside the block, so write_timing_model gives
# its ports nothing. A clock like it, divided from the PLL clock at the
# divider's buffer, carries the divider's own clock-to-output in its
# latency. Every check and clock-to-output is then measured from the PLL
# clock's rising edge at the block's pin, which chip integration relates to
# cfg_clk_out with a multicycle of 2 (doc/integration.rst). Inputs are
# launched at 0 by a virtual clock of the cfg_clk period, so that each check
# is read as arrival against capture latency and library margin, as
# write_timing_model reads its own. cfg_rst_n is timed by its recovery and
# removal checks without the block's exceptions for resets.
if {$::env(DESIGN_NAME) eq "cca_top" && $::env(VIEW_MODE) ne "shift"} {
  set pll [dict get {F clk_fast E clk_eco} $::env(VIEW_MODE)]
  set cfg_period [expr {2 * [get_property [get_clocks $pll] period]}]
  create_generated_clock -name cfg_model -source [get_ports $pll] -master_clock [get_clocks $pll] -divide_by 2 \
    [get_pins -hierarchical */u_cfg_div_buf/u_buf/Y]
  set_propagated_clock [get_clocks cfg_model]
  create_clock -name cfg_launch -period $cfg_period

  set cfg_inputs {}
  foreach port [all_inputs] {
    if {[string match s_axi_* [get_name $port]] || [get_name $port] eq "cfg_rst_n"} {
      lappend cfg_inputs $port
    }
  }
  set cfg_outputs {}
  foreach port [all_outputs] {
    if {[string match s_axi_* [get_name $port]]} {
      lappend cfg_outputs $port
    }
  }
  unset_path_exceptions -from [get_ports cfg_rst_n]
  unset_path_exceptions -hold -from [get_ports cfg_rst_n]
  set_input_delay 0 -clock cfg_launch $cfg_inputs

  set check_types {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising}
  foreach port $cfg_inputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst [dict create]
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set capture [get_name [$end target_clk]]
          if {$capture ne "cfg_model"} {
            error "$name reaches [get_full_name [$end pin]] on $capture, which the cfg_clk arcs do not cover"
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {$side eq "max"} {
            set value [expr {($arrival - $latency + $margin) * 1e12}]
          } else {
            set value [expr {($latency + $margin - $arrival) * 1e12}]
          }
          set type [dict get $check_types [$end check_role]]
          if {![dict exists $worst $type] || $value > [dict get $worst $type]} {
            dict set worst $type $value
          }
        }
        dict for {type value} $worst {
          puts $arrivals [format "check %s %s %s %s %.5f" $name $pll $type $edge $value]
        }
      }
    }
  }

  set cfg_arcs {}
  foreach port $cfg_outputs {
    dict set cfg_arcs [get_name $port] [list [list $pll rising_edge]]
  }
  measure_outputs $cfg_arcs $loads
}
puts $arrivals end
close $arrivals

# Each pin's timing groups are sorted, since write_timing_model gives the
# arcs of a pin that several clocks reach in a different order from one
# session to the next, so that a model of the same database is the same file.
exec python3 $::env(PROJECT_DIR)/scripts/liberty_model.py write $model.written $arrivals_file $model.part $model.early
file delete $model.written
file rename -force $model.part $model.lib
file rename -force $model.early ${model}_early.lib
