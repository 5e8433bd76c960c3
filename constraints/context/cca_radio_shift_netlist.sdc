# cca_radio in scan shift, with the partition as its netlist: the common lines only
