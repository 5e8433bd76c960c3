# cca_radio in scan shift as the top sees it, times in ps, loads in fF
set scan_period 10000.0

# tester clock
# The top drives scan_clk onto core_clk and holds rx_clk low, and the stream
# tree takes core_clk through its scan mux.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports rx_clk]

# mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# edges and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# data ports on scan_clk, half the period outside the partition
set data_inputs [get_ports {core_rst_n rx_rst_n rx_valid rx_data* hist_rdata* cfg_* scan_in*}]
set_input_delay -clock scan_clk -max [expr {0.5 * $scan_period}] $data_inputs
set_input_delay -clock scan_clk -min -10 $data_inputs
set_output_delay -clock scan_clk -max [expr {0.5 * $scan_period}] [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]

# rx_rst_n reaches the stream's reset synchronizer only, where a release that
# misses removal at the first stage is resolved by the second, so it gets no
# hold check, as in the partition's own constraints.
set_false_path -hold -from [get_ports rx_rst_n]
