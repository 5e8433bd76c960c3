# Outline frozen at RTL freeze. Written by flow/lib/outline.tcl from the
# sixth pass's synthesis of 5c181fd (make outline-estimate derives it again
# into the build folder for comparison); doc/sizing.rst gives the derivation.
# cca_radio: cell area 8245 um2, of flops 2907, placed 9690, core 15756
# cca_top: cell area 7125 um2 besides 6224 of macros, placed 8377, spine 30.1 um
RADIO_DIE_AREA = 0 0 134.838 120.960
RADIO_CORE_AREA = 1.080 1.080 133.758 119.880
TOP_DIE_AREA = 0 0 202.284 505.710
TOP_CORE_AREA = 1.080 1.080 201.204 504.630
