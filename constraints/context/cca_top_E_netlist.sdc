# cca_top in mode E, with the block as its netlist

# clock control leaf cells
set core_root [get_pins u_clock_ctrl/u_core_scan_mux/u_mux/Y]
set cfg_root [get_pins u_clock_ctrl/u_cfg_div_buf/u_buf/Y]

# core_clk and cfg_clk, as the block defines them
create_generated_clock -name core_clk -source [get_ports clk_eco] -master_clock clk_eco -divide_by 1 $core_root
create_generated_clock -name cfg_clk -source $core_root -master_clock core_clk -divide_by 2 $cfg_root
set_propagated_clock [get_clocks {core_clk cfg_clk}]
set_clock_groups -asynchronous -name block_clocks -group [get_clocks {clk_eco core_clk cfg_clk core_clk_out cfg_clk_out}] \
  -group [get_clocks clk_fast] -group [get_clocks rx_clk0] -group [get_clocks rx_clk1] -group [get_clocks rx_clk2] \
  -group [get_clocks rx_clk3]

# mode
# The mux runs from clk_eco, so the clk_fast gate's enable is held low.
set_case_analysis 0 [get_pins u_clock_ctrl/u_clock_mux/u_icg_fast/ENA]
