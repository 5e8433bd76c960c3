# cca_top in mode F as the chip sees it, times in ps, loads in fF
set fast_period 893.0
set eco_period 1786.0
set core_period $fast_period
set cfg_period [expr {2 * $core_period}]
set rx_period 3125.0

# PLL clocks
create_clock -name clk_fast -period $fast_period [get_ports clk_fast]
create_clock -name clk_eco -period $eco_period [get_ports clk_eco]

# forwarded clocks
# Both are traced from the PLL pin through the block, so that their arrival
# at the ports is the block's own, by the model's arcs or by its tree.
create_generated_clock -name core_clk_out -source [get_ports clk_fast] -master_clock clk_fast -divide_by 1 \
  [get_ports core_clk_out]
create_generated_clock -name cfg_clk_out -source [get_ports clk_fast] -master_clock clk_fast -divide_by 2 \
  [get_ports cfg_clk_out]

# front-end sample clocks
foreach radio {0 1 2 3} {
  create_clock -name rx_clk$radio -period $rx_period [get_ports rx_clk$radio]
}

# clock relations
set_propagated_clock [all_clocks]

# The PLLs and the front ends are asynchronous to each other.
set_clock_groups -asynchronous -name chip_clocks -group [get_clocks {clk_fast core_clk_out cfg_clk_out}] \
  -group [get_clocks clk_eco] -group [get_clocks rx_clk0] -group [get_clocks rx_clk1] -group [get_clocks rx_clk2] \
  -group [get_clocks rx_clk3]

# mode
# scan_clk is held low and gets no clock. The chains are not used in this
# mode, and scan_in and scan_out have no budget and stay untimed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# edges and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# MAC reports, 45% of the core period outside the block
set mac_outputs [get_ports {mac_busy* mac_event* mac_valid*}]
set_output_delay -clock core_clk_out -max [expr {0.45 * $core_period}] $mac_outputs
set_output_delay -clock core_clk_out -min 0 $mac_outputs
set_input_delay -clock core_clk_out -max [expr {0.45 * $core_period}] [get_ports mac_ready*]
set_input_delay -clock core_clk_out -min 0 [get_ports mac_ready*]

# AXI4-Lite, 50% of the cfg_clk period outside the block
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock cfg_clk_out -max [expr {0.5 * $cfg_period}] $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max [expr {0.5 * $cfg_period}] $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# sample streams, 150 to 1,400 ps after the edge at the pin
foreach radio {0 1 2 3} {
  set stream_ports [get_ports "rx_valid$radio rx_data$radio*"]
  set_input_delay -clock rx_clk$radio -max 1400 $stream_ports
  set_input_delay -clock rx_clk$radio -min 150 $stream_ports
}

# resets
# Each reset is driven from its own domain's clock with the interface budget,
# so that recovery at the block's synchronizers is timed.
# por_n stays untimed: it is the asynchronous power-on reset, released before
# any clock is trusted.
set_input_delay -clock core_clk_out -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay -clock core_clk_out -min 0 [get_ports rst_n]
set_input_delay -clock cfg_clk_out -max [expr {0.5 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk_out -min 0 [get_ports cfg_rst_n]
foreach radio {0 1 2 3} {
  set_input_delay -clock rx_clk$radio -max [expr {0.5 * $rx_period}] [get_ports rx_rst_n$radio]
  set_input_delay -clock rx_clk$radio -min 0 [get_ports rx_rst_n$radio]
}

# The block takes each reset through a synchronizer, so a release that misses
# removal at its first stage is resolved by the second. Its own constraints
# give the resets no hold check, and neither does the chip.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n rx_rst_n*}]
