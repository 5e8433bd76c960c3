# cca_top in scan shift as the chip sees it, times in ps, loads in fF
set scan_period 10000.0

# tester clock
# The PLL and front-end clock pins are held low, and scan_clk reaches every
# tree through the block's scan muxes.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_case_analysis 0 [get_ports {clk_fast clk_eco rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# forwarded clocks, both carrying scan_clk
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
  [get_ports core_clk_out]
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
  [get_ports cfg_clk_out]

set_propagated_clock [all_clocks]

# mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# edges and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# data ports on scan_clk at the pin, half the period outside the block
# Inputs may change from 10 ps before the edge. The resets are driven by the
# tester like data, so that recovery is timed. por_n stays
# untimed as the asynchronous power-on reset.
set data_inputs [get_ports {rx_valid* rx_data* mac_ready* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in*
                            rst_n cfg_rst_n rx_rst_n*}]
set data_outputs [get_ports {mac_busy* mac_event* mac_valid* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                             s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out*}]
set_input_delay -clock scan_clk -max [expr {0.5 * $scan_period}] $data_inputs
set_input_delay -clock scan_clk -min -10 $data_inputs
set_output_delay -clock scan_clk -max [expr {0.5 * $scan_period}] $data_outputs
set_output_delay -clock scan_clk -min 0 $data_outputs

# The block takes each reset through a synchronizer, so a release that misses
# removal at its first stage is resolved by the second. Its own constraints
# give the resets no hold check, and neither does the chip.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n rx_rst_n*}]
