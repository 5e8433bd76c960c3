# cca_radio in scan shift, with the partition as its timing model: the common lines only
