# cca_radio in mode F, with the partition as its timing model: the common lines only
