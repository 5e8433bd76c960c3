# cca_radio in scan shift, times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks
# In shift the top drives scan_clk onto the core_clk port, and the stream
# tree takes it through its scan mux.
set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10.0}] [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# mode
# Shift: scan_mode selects core_clk on the stream tree and scan_en puts
# every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ports
# Every data port is launched or captured by a top scan flop on scan_clk.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {core_rst_n rx_valid rx_data* hist_rdata* cfg_* scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max [expr {0.5 * $scan_period}] $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# sample stream
# In shift the stream registers take core_clk through the rx clock scan mux,
# behind about 300 ps of the top's tree at FF that they share with the
# budget's reference register. OCV opens about 30 ps between the early and
# late arrival there, which pessimism removal can't credit to a port budget,
# so the stream inputs are held 40 ps early here and the partition pads them.
set_input_delay {*}$scan_clock -min -40 [get_ports {rx_valid rx_data*}]

# stream reset
# rx_rst_n is raw and asynchronous and only reaches the asynchronous clears
# of the reset synchronizers and of the FIFO's handshake flags, so it is
# bounded to one shift period with no hold check.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
