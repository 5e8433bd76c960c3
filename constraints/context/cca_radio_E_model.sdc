# cca_radio in mode E, with the partition as its timing model: the common lines only
