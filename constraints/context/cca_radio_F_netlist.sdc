# cca_radio in mode F, with the partition as its netlist: the common lines only
