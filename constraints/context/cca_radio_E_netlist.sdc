# cca_radio in mode E, with the partition as its netlist: the common lines only
