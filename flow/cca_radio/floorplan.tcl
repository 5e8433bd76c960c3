# cca_radio pins
# The stream and both clocks come from the die edge to the west. Everything
# that goes to the top's history channel and spine leaves to the east, with
# the history pins in the middle of the edge, beside the two history macros.
source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set middle [expr {$height / 2}]

# west: stream, clocks and resets
set stream [port_names rx_valid rx_data*]
set half [expr {[llength $stream] / 2}]
pin_group left 2 [expr {$middle - 3}] [lrange $stream 0 [expr {$half - 1}]]
pin_group left [expr {$middle - 2}] [expr {$middle + 2}] [port_names rx_rst_n rx_clk core_clk core_rst_n]
pin_group left [expr {$middle + 3}] [expr {$height - 2}] [lrange $stream $half end]

# east: scan, status, detections, history, configuration
pin_group right 1 5 [port_names scan_mode scan_en scan_in* scan_out*]
pin_group right 5 11 [port_names stat_*]
pin_group right 11 [expr {$middle - 14}] [port_names det_*]
pin_group right [expr {$middle - 13}] [expr {$middle + 22}] [port_names hist_req hist_we hist_addr* hist_wdata* hist_rdata*]
pin_group right [expr {$middle + 23}] [expr {$height - 1}] [port_names cfg_*]

place_pins -hor_layers M4 -ver_layers M5
