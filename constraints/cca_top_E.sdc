# cca_top in mode E (core_clk from clk_eco), times in ps, loads in fF
source /opt/signoff/sdc.tcl

set fast_period 893.0
set eco_period 1786.0
set core_period $eco_period
set cfg_period [expr {2 * $core_period}]
set rx_period 3125.0

# clock control leaf cells
set fast_gate_enable [get_pins -hierarchical */u_clock_mux/u_icg_fast/ENA]
set core_root [get_pins -hierarchical */u_core_scan_mux/u_mux/Y]
set cfg_root [get_pins -hierarchical */u_cfg_div_buf/u_buf/Y]

# PLL clocks
create_clock -name clk_fast -period $fast_period [get_ports clk_fast]
create_clock -name clk_eco -period $eco_period [get_ports clk_eco]

# mode
# Functional mode: scan_mode low passes the functional clocks through every
# scan mux, and scan_en low holds the scan flops and clock gates in capture.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Mode E runs the mux from clk_eco, so the clk_fast gate's enable is held
# low. The clk_eco enable stays free because OpenSTA passes no rising edge
# through an ICG whose enable is held at 1.
set_case_analysis 0 $fast_gate_enable

# core_clk at the scan mux after the glitch-free mux
create_generated_clock -name core_clk -source [get_ports clk_eco] -master_clock clk_eco -divide_by 1 $core_root

# cfg_clk, core_clk divided by 2
# Defined at the buffer after the divider flop, because a generated clock on
# the divider's own output stops the tree builder.
create_generated_clock -name cfg_clk -source $core_root -master_clock core_clk -divide_by 2 $cfg_root

# forwarded clocks
# core_clk_out and cfg_clk_out are leaves of their trees, so the MAC and the
# interconnect see them as clocks of their own at the pins.
create_generated_clock -name core_clk_out -source $core_root -master_clock core_clk -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

# front-end sample clocks
foreach radio {0 1 2 3} {
  create_clock -name rx_clk$radio -period $rx_period [get_ports rx_clk$radio]
}

# uncertainty, 3% of each period for setup, rounded up to 0.1 ps
foreach {clock period} [list clk_fast $fast_period clk_eco $eco_period core_clk $core_period cfg_clk $cfg_period \
                          core_clk_out $core_period cfg_clk_out $cfg_period \
                          rx_clk0 $rx_period rx_clk1 $rx_period rx_clk2 $rx_period rx_clk3 $rx_period] {
  set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get 10% instead.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# The partition's timing views hold one table per arc, written from its late
# paths (write_timing_model), while the kit's pin capacitance ranges make
# every early path shorter. Early over late delay at the partition's outputs,
# the partition alone on its signed-off layout (scripts/early_ratio.sh, run
# radio-early-9): at worst 0.9275 at FF, 0.9247 at TT and 0.9185 at SS. The
# views' delays get 0.95 times that as their early derate, rounded down, in
# place of the global 0.95, so that hold at the top covers the partition's
# early paths. The corner is read from the view's library name
# (cca_radio_CORNER or cca_radio_MODE_CORNER), and with several views loaded
# the least value stands. A library that names no corner (sign-off's stand-in
# for a view not yet built, in an early run) takes the least value of the
# table. Where the partitions are netlists (flat timing) no view is found and
# nothing is derated here.
set radio_views [get_lib_cells -quiet */cca_radio]
if {[llength $radio_views]} {
  set radio_early 1.0
  foreach view $radio_views {
    set view_library [get_name [get_property $view library]]
    set view_derates {slow 0.87 typical 0.87 fast 0.88}
    if {[regexp {_(slow|typical|fast)$} $view_library -> view_corner]} {
      set view_derate [dict get $view_derates $view_corner]
    } else {
      set view_derate [tcl::mathfunc::min {*}[dict values $view_derates]]
    }
    set radio_early [expr {min($radio_early, $view_derate)}]
  }
  set_timing_derate -cell_delay -early $radio_early $radio_views
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# sample streams
foreach radio {0 1 2 3} {
  set rx_clock [at_mean_arrival rx_clk$radio]
  set stream_ports [get_ports "rx_valid$radio rx_data$radio*"]
  set_input_delay {*}$rx_clock -max 1400 $stream_ports
  set_input_delay {*}$rx_clock -min 150 $stream_ports
}

# MAC reports, 45% of the core period
set core_clock [at_mean_arrival core_clk]
set mac_outputs [get_ports {mac_busy* mac_event* mac_valid*}]
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $mac_outputs
set_output_delay {*}$core_clock -min 0 $mac_outputs
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports mac_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports mac_ready*]

# AXI4-Lite, 50% of cfg_clk
set cfg_clock [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs
set_output_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs

# scan ports
# Chain 3 of each partition is on its rx_clk, chain 19 on cfg_clk and every
# other chain on core_clk. Chain 19 is timed against core_clk too, since every
# cfg_clk edge is a core_clk edge and the core period is the tighter budget.
# Nothing outside samples the chains in this mode, so the outside gets only a
# tenth of the period. Half of it left too little for the wire from the south
# edge to the northern partitions, and only the shift mode needs their real
# budget.
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 16 && $chain % 4 == 3} {
    set chain_clock [at_mean_arrival rx_clk[expr {$chain / 4}]]
    set chain_budget [expr {0.1 * $rx_period}]
  } else {
    set chain_clock $core_clock
    set chain_budget [expr {0.1 * $core_period}]
  }
  set_input_delay {*}$chain_clock -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# Every reset is asserted asynchronously and released through a
# cca_reset_sync in each domain that it resets, so the ports are bounded to
# one core period and get no hold check.
set reset_ports [get_ports {por_n rst_n cfg_rst_n rx_rst_n*}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# core_clk to each partition's rx_clk
# The synchronized core reset enters each partition, where a
# cca_reset_sync brings it into rx_clk (the partition's view shows it as a
# check against rx_clk). The clocks are asynchronous, so the path is bounded
# to one core period and gets no hold check.
foreach radio {0 1 2 3} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$radio]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$radio]
}

# clock control crossings
# The mux handshake, the activity detectors and the mux state cross between
# clk_fast, clk_eco and cfg_clk (and into core_clk for the tick) through
# cca_sync only (the clk_eco start sequence releases the divider's reset
# synchronizer on core_clk). In this mode core_clk and cfg_clk come from clk_eco, but
# their tree latency is not that of the clock-control flops, so these paths
# are bounded to one clk_fast period as crossings and get no hold check.
foreach {from to} {clk_fast clk_eco  clk_eco clk_fast  clk_fast cfg_clk  clk_eco cfg_clk
                   cfg_clk clk_fast  cfg_clk clk_eco  clk_fast core_clk  clk_eco core_clk} {
  set_max_delay $fast_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# AXI4-Lite read word, core_clk to cfg_clk
# read_snapshot loads only at the core_clk edges on which cfg_clk falls, and
# s_axi_rdata takes it at the next cfg_clk edge. Its enable core_cfg_high is
# the divider's data replica, so no word is launched at the core_clk edge
# that coincides with a cfg_clk rising edge (scripts/phase_check.sh checks
# this at every cfg_clk edge, through mode switches, on the RTL and the
# routed netlists). The hold check moves back one core_clk cycle to the edge
# that really launches.
set_multicycle_path -hold 1 -start -from [get_pins -hierarchical *read_snapshot*/CLK] \
  -to [get_pins -hierarchical *s_axi_rdata*/D]
