# cca_top in mode F, with the block as its timing model

# AXI4-Lite against clk_fast
# The model gives the AXI4-Lite and cfg_rst_n arcs against clk_fast rising
# edges, while the chip runs that side on cfg_clk_out, clk_fast divided by 2.
# The block's cfg_clk registers take only every other clk_fast edge, so the
# relation is one cfg_clk period for setup and zero for hold. The inputs are
# named at the block's pins, so that no other clk_fast path is relaxed.
set axi_input_pins [get_pins {u_block/s_axi_* u_block/cfg_rst_n} -filter "direction==input"]
set axi_output_pins [get_pins u_block/s_axi_* -filter "direction==output"]
set_multicycle_path -setup 2 -end -from [get_clocks cfg_clk_out] -to $axi_input_pins
set_multicycle_path -hold 1 -end -from [get_clocks cfg_clk_out] -to $axi_input_pins
set_multicycle_path -setup 2 -start -from [get_clocks clk_fast] -through $axi_output_pins -to [get_clocks cfg_clk_out]
set_multicycle_path -hold 1 -start -from [get_clocks clk_fast] -through $axi_output_pins -to [get_clocks cfg_clk_out]
