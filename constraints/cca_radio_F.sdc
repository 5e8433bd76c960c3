# cca_radio in mode F (core_clk at 1,120 MHz), times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks, with 3% of each period as setup uncertainty, rounded up to 0.1 ps
set core_period 893.0
set rx_period 3125.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $rx_period) / 10.0}] [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# mode
# Functional mode: scan_mode low puts rx_clk (not core_clk) on the stream
# tree, and scan_en low holds every scan flop and clock gate in capture.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The timing views are written without the port drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# sample stream
# The top's stream budget (1,400 ps) plus its input buffer and the strip
# between the die edge and the partition.
set rx_clock [at_mean_arrival rx_clk]
set stream_ports [get_ports {rx_valid rx_data*}]
set_input_delay {*}$rx_clock -max 1500 $stream_ports
set_input_delay {*}$rx_clock -min 150 $stream_ports

# history, configuration, detections and status
# Every such port is registered on both sides, so the core period is split
# half and half between the partition and the top.
set core_clock [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n hist_rdata* cfg_*}]
set core_outputs [get_ports {hist_req hist_we hist_addr* hist_wdata* det_* stat_*}]
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# scan ports, chains 0 to 2 on core_clk and chain 3 on rx_clk
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$rx_clock -max [expr {0.5 * $rx_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$rx_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_clock -max [expr {0.5 * $rx_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$rx_clock -min 0 [get_ports {scan_out[3]}]

# stream reset
# rx_rst_n is raw and asynchronous to both clocks. It only reaches the
# asynchronous clears of the reset synchronizers and of the FIFO's handshake
# flags, so it is bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# rx_clk to core_clk
# The two clocks are asynchronous. The FIFO's Gray pointers and reset
# handshake cross through cca_sync, and the FIFO words are read only after
# their pointer has been synchronized. Bounding every such path to one core
# period keeps pointer skew below one capture cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core_clk to rx_clk
# The read pointer and the core reset cross into rx_clk through cca_sync,
# with the same bound and reason as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
