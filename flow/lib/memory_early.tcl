# SYNTH_CANONICALIZE_TCL of both levels: arrays become registers here, one
# word at a time, before synthesis proper. Left to the synth script, the
# memory passes join the words of an array written at constant addresses
# into wider ones (the partition's 16 x 22 context sums became two 176-bit
# words), and the final netlist's registers then carry other names than the
# RTL's: the sign-off's comparison with the RTL paired 2,077 registers wrongly
# in the third pass. Neither level infers a memory macro, so the mapping is
# the one that the synth script would make later.
memory_collect
memory_map
opt_clean
