# cca_radio in mode E as the top sees it, times in ps, loads in fF
set core_period 1786.0
set rx_period 3125.0

# clocks at the pins
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -name partition_clocks -group [get_clocks core_clk] -group [get_clocks rx_clk]

# mode
# The chains are not used in this mode, and scan_in and scan_out stay untimed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# edges and loads
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# history, configuration, detections and status, half the core period outside
set core_inputs [get_ports {core_rst_n hist_rdata* cfg_*}]
set core_outputs [get_ports {hist_req hist_we hist_addr* hist_wdata* det_* stat_*}]
set_input_delay -clock core_clk -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay -clock core_clk -min 0 $core_inputs
set_output_delay -clock core_clk -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay -clock core_clk -min 0 $core_outputs

# sample stream, 150 to 1,500 ps after the edge at the pin
set stream_ports [get_ports {rx_valid rx_data*}]
set_input_delay -clock rx_clk -max 1500 $stream_ports
set_input_delay -clock rx_clk -min 150 $stream_ports

# stream reset, driven from rx_clk so that recovery is timed
set_input_delay -clock rx_clk -max [expr {0.5 * $rx_period}] [get_ports rx_rst_n]
set_input_delay -clock rx_clk -min 0 [get_ports rx_rst_n]

# rx_rst_n reaches the stream's reset synchronizer only, where a release that
# misses removal at the first stage is resolved by the second, so it gets no
# hold check, as in the partition's own constraints.
set_false_path -hold -from [get_ports rx_rst_n]
