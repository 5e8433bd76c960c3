# cca_top sign-off configuration
include = "signoff/cca_top.limits.toml"
design = "designs/cca_top.json"

# Layout files as far as the flow has built them: placement for now.
[files]
synth = "build/flow/results/asap7/cca_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cca_top/base/3_place.odb"

# Port budgets beyond the specification's. In F and E nothing outside samples
# the scan chains, so the outside gets a tenth of the period; in shift every
# port gets half of scan_clk.
[[timing.port]]
name = "*"
modes = ["F", "E"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "F"
sdc = ["constraints/cca_top_F.sdc"]

[[mode]]
name = "E"
sdc = ["constraints/cca_top_E.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cca_top_shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# the partition, as placed: views from the placed database, one corner each
[[macro]]
name = "cca_radio"
lef = "build/flow/views/cca_radio/cca_radio.lef"
gds = "build/flow/results/asap7/cca_radio/base/6_final.gds"
lib = { slow = "build/flow/views/cca_radio/cca_radio_slow.lib", typical = "build/flow/views/cca_radio/cca_radio_typical.lib", fast = "build/flow/views/cca_radio/cca_radio_fast.lib" }

# clock control
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_enable_fast.enable", "u_clock_ctrl.u_enable_eco.enable", "u_clock_ctrl.u_switch.select_fast"]
reason = "the glitch-free mux handshake: each enable and the requested source reach the other clocks through a cca_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_fast_activity.divide_count", "u_clock_ctrl.u_eco_activity.divide_count",
        "u_clock_ctrl.u_fast_activity.running", "u_clock_ctrl.u_eco_activity.running"]
reason = "activity detectors: each PLL clock divided by 8 into the other clock, and the verdicts into cfg_clk"

# resets
[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["F", "E"]
reason = "every reset is released through a cca_reset_sync in each domain that it resets"

# Scan flops replace the plain flops after the floorplan, and the top's four
# chains are stitched to their ports after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done in the flow, after synthesis"

[power]
workload = "test=workload"
