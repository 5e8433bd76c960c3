# cca_top in scan shift, times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks
# scan_clk reaches every tree through the scan muxes (core_clk, cfg_clk and,
# inside each partition, rx_clk), so it is the only clock of this mode.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# forwarded clocks, which carry scan_clk in shift
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports cfg_clk_out]

# uncertainty, 3% of the period for setup
foreach clock {scan_clk core_clk_out cfg_clk_out} {
  set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# mode
# Shift: scan_mode selects scan_clk at every scan mux and scan_en puts every
# scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the PLL and sample clock inputs low during shift. The
# clock control that the PLL clocks run is kept off the chains, and the
# partitions take scan_clk on their rx_clk trees through their own scan muxes.
set_case_analysis 0 [get_ports {clk_fast clk_eco rx_clk*}]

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

# ports
# Every data port is launched or captured on scan_clk by the tester.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_valid* rx_data* mac_ready* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in*}]
set data_outputs [get_ports {mac_busy* mac_event* mac_valid* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                             s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out*}]
set_input_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $data_inputs
# The reference register sits at the mean arrival over the top's registers,
# while the partitions, which hold most of the block's registers, are in
# this view only as timing models. Over both levels the mean arrives earlier:
# at FF, u_timers/busy[62] takes scan_clk at 399.9 ps in the top's timing and
# the flat reference, u_mac_report0/mac_busy[8], at 393.6 ps (seventh pass).
# The inputs' hold budget counts 10 ps early, which asks the top's own timing
# and ECO for more than that difference. With this file, flat timing read the
# same budget against its own earlier reference and stayed 6.3 ps behind
# (eighth pass); it now reads the hand-off SDC, whose budgets name the
# register that the top's timing chose, so both levels read one contract.
set input_hold_early -10
set_input_delay {*}$scan_clock -min $input_hold_early $data_inputs
set_output_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# resets
# Every reset is asserted asynchronously and released through a
# cca_reset_sync, so the ports are bounded to one shift period and get no
# hold check.
set reset_ports [get_ports {por_n rst_n cfg_rst_n rx_rst_n*}]
set_max_delay $scan_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
