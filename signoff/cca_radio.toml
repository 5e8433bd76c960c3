# cca_radio sign-off configuration
include = "signoff/cca_radio.limits.toml"
design = "designs/cca_radio.json"

# The flow's synthesis, and the layout of the ECO variant
# (the ECO runs between global and detailed routing, so only the eco variant
# is routed)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/cca_radio/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cca_radio/$variant/6_final.odb"
gds = "build/flow/results/asap7/cca_radio/$variant/6_final.gds"

# Port budgets of the partition. The stream carries the top's 1,400 ps
# plus its input buffer; every other port is registered at both levels and
# gets half of its clock's period on each side.
[[timing.port]]
name = "rx_valid"
modes = ["F", "E"]
input_ns = [0.150, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_data*"
modes = ["F", "E"]
input_ns = [0.150, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "F"
sdc = ["constraints/cca_radio_F.sdc"]

[[mode]]
name = "E"
sdc = ["constraints/cca_radio_E.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cca_radio_shift.sdc"]

# stream FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_ready", "u_fifo.write_held"]
reason = "the FIFO pointers cross as Gray codes, and the read side's ready and the write side's hold are levels, each through a cca_sync"

# Synthesis merges the Gray pointer's top bit with the binary pointer's,
# which is the same register, so the crossing starts at the binary name.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_bin[4]"]
reason = "top bit of the write pointer, equal in binary and Gray, through the same cca_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "a FIFO word is read only after its write pointer has come through the synchronizer"

# resets
# rx_rst_n also clears the FIFO's three handshake flags at once, so that a
# clock that has not run since power-up leaves no stale flag.
[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_fifo.write_held", "u_fifo.write_saw_read", "u_fifo.read_saw_write"]
modes = ["F", "E"]
reason = "a flag can go metastable at the release of rx_rst_n, but the reset synchronizers hold write_reset_n and read_reset_n low for at least three more edges of their clocks, so write_saw_read and read_saw_write are not used until they have settled, and write_held reaches the read side only through u_write_held_sync"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["F", "E"]
reason = "each reset reaches both FIFO domains through a cca_reset_sync of its own"

# Scan flops replace the plain flops after the floorplan, and the chains are
# stitched to the scan ports after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done in the flow, after synthesis"

[power]
workload = "test=workload"

# the partition's own bench, played from the model's radio streams
[[extra_bench]]
top = "cca_radio_tb"
files = ["tb/cca_radio_tb.sv"]
plusargs = ["+test=workload", "+test=mode_e", "+test=energy", "+test=power_start", "+test=rx_reset",
            "+test=both_resets", "+test=cfo", "+test=r1", "+test=sequence", "+test=dwell", "+test=clock_stop"]

# outputs and inputs that the format leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["stat_samples[0]"]
reason = "a beat gives 0 or 2 samples, so the count is always even"

[[allow]]
what = "constant_output"
names = ["stat_lost[12]"]
reason = "a beat's lost count is twice a sequence distance under 2,048, since a larger distance counts as a repeat, so bit 12 is always 0"

[[allow]]
what = "unread_input"
names = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[12]", "rx_data[13]", "rx_data[14]",
         "rx_data[24]", "rx_data[25]", "rx_data[26]", "rx_data[36]", "rx_data[37]", "rx_data[38]"]
reason = "requantization rounds each 12-bit component as (x + 8) >> 4, so its three low bits change no result"

# hand-off views (make views), kept in views/
[[rebuilt]]
committed = "views/cca_radio/cca_radio.lef"
built = "build/views/cca_radio/cca_radio.lef"

[[rebuilt]]
committed = "views/cca_radio/cca_radio_*.lib"
built = "build/views/cca_radio/cca_radio_*.lib"

[[rebuilt]]
committed = "views/cca_radio/cca_radio_*.sdc"
built = "build/views/cca_radio/cca_radio_*.sdc"
