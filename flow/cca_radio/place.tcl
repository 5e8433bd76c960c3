# cca_radio after global placement
source $::env(PROJECT_DIR)/flow/lib/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/lib/spares.tcl
