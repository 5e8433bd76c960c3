# cca_top in scan shift, with the block as its timing model: the common lines only
