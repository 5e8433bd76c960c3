# cca_top in scan shift, with the block as its netlist: the common lines only,
# since the block's shift constraints define no clock inside it
