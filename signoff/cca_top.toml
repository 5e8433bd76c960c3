# cca_top sign-off configuration
include = ["signoff/cca_top.limits.toml", "signoff/cca_top.coverage.toml"]
design = "designs/cca_top.json"

# The flow's synthesis, and the layout of the ECO variant
# (the ECO runs between global and detailed routing, so only the eco variant
# is routed)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/cca_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cca_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/cca_top/$variant/6_final.gds"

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

# the partition: views from its final database, one corner a session
[[macro]]
name = "cca_radio"
lef = "build/flow/views/cca_radio/cca_radio.lef"
gds = "build/flow/results/asap7/cca_radio/eco/6_final.gds"
lib = { slow = "build/flow/views/cca_radio/cca_radio_slow.lib", typical = "build/flow/views/cca_radio/cca_radio_typical.lib", fast = "build/flow/views/cca_radio/cca_radio_fast.lib" }

# clock control
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_enable_fast.enable", "u_clock_ctrl.u_enable_eco.enable", "u_clock_ctrl.u_switch.select_fast",
        "u_clock_ctrl.u_enable_fast.owner", "u_clock_ctrl.u_enable_eco.owner",
        "u_clock_ctrl.u_enable_fast.reclaim", "u_clock_ctrl.u_enable_eco.reclaim"]
reason = "the glitch-free mux handshake: each enable and the requested source reach the other clocks, and each side's owner and reclaim flags the switch logic, through a cca_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_fast_activity.divide_count", "u_clock_ctrl.u_eco_activity.divide_count",
        "u_clock_ctrl.u_fast_activity.running", "u_clock_ctrl.u_eco_activity.running"]
reason = "activity detectors: each PLL clock divided by 8 into the other clock, and the verdicts into cfg_clk"

# The start sequence on clk_eco releases the switch logic through a reset
# synchronizer of its own clock.
[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.start_n"]
to = ["u_clock_ctrl.u_switch_rst_sync.*"]
modes = ["F", "E"]
reason = "start_n is released through a cca_reset_sync on cfg_clk"

# Each mux side is held in asynchronous reset by the other side's reclaim and,
# on clk_fast, by the start sequence until clk_fast has been seen.
[[crossing]]
scheme = "other"
from = ["u_clock_ctrl.u_enable_fast.hold_other", "u_clock_ctrl.u_enable_eco.hold_other",
        "u_clock_ctrl.start_n", "u_clock_ctrl.fast_seen"]
to = ["u_clock_ctrl.u_enable_fast.*", "u_clock_ctrl.u_enable_eco.*"]
modes = ["F", "E"]
reason = "the hold is asserted at once and released at any time. While ready is 0, every flop that it clears keeps its reset value as its next state except ready[0], and ready[0] to ready[2] retime the release as a reset synchronizer does before the enable can rise"

# resets
# por_n is released without a synchronizer, because clk_fast may be down.
[[crossing]]
scheme = "other"
from = ["por_n"]
modes = ["F", "E"]
reason = "at the release every flop that por_n clears keeps its reset value as its next state, except bit 0 of the counters, which may step one cycle late, ready[0] and settle[0], which two more stages retime, and divided_last, which nothing reads until settle[2] rises. core_clk and cfg_clk are stopped while por_n is low and start four or more clk_eco cycles after it rises, so the switch logic sees no edge near the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["F", "E"]
reason = "rst_n and cfg_rst_n are released through a cca_reset_sync in core_clk and in cfg_clk"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "u_clock_ctrl.u_core_rst_sync.sync_stage[1]"]
to = ["u_radio*.rx_rst_n", "u_radio*.core_rst_n"]
modes = ["F", "E"]
reason = "each partition takes rx_rst_nN and the core reset into both FIFO domains through a cca_reset_sync of its own, which the partition's sign-off checks"

# partition outputs
[[crossing]]
scheme = "static"
from = ["u_radio*.stat_samples[0]", "u_radio*.stat_lost[12]"]
reason = "bit 0 of the partition's sample count is always 0, since a beat carries two samples, and bit 12 of its lost count is always 0, since a lost count is twice a sequence distance under 2,048, so its view gives these pins no clock"

# Scan flops replace the plain flops after the floorplan, and the top's four
# chains are stitched to their ports after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done in the flow, after synthesis"

# RTL registers that have no register of their own in the final netlist,
# found by the rtl check of the fifth pass (points.txt): synthesis folded
# them into other registers (the samples' bit 13
# sign copies, low bits of the decode window's offsets), and it built the
# correlator's reference table as a ROM read one cycle early, so its output
# registers stand where tap_pair feeds the table.
[[retimed]]
registers = ["gen_engine0.u_engine0.u_fft.read_sample[12]", "gen_engine0.u_engine0.u_fft.read_sample[27]",
             "gen_engine0.u_engine0.capture_re[13]", "gen_engine0.u_engine0.capture_im[13]",
             "gen_engine0.u_engine0.sample_re[13]", "gen_engine0.u_engine0.sample_im[13]",
             "gen_engine0.u_engine0.spare_re[13]", "gen_engine0.u_engine0.spare_im[13]",
             "gen_engine0.u_engine0.u_fft.offset[0]", "gen_engine0.u_engine0.capture_last_index[0]",
             "gen_engine0.u_engine0.capture_end[0]", "gen_engine0.u_engine0.signal_first[0]",
             "gen_engine0.u_engine0.signal_last[0]", "gen_engine0.u_engine0.signal_last[1]",
             "gen_engine0.u_engine0.signal_last[2]", "gen_engine0.u_engine0.signal_last[3]",
             "gen_engine0.u_engine0.signal_last[4]", "gen_engine0.u_engine0.signal_last[5]",
             "gen_engine0.u_engine0.u_cmul.re_save[0]", "gen_engine0.u_engine0.u_cmul.re_save[1]",
             "gen_engine0.u_engine0.u_cmul.im_save[0]", "gen_engine0.u_engine0.u_cmul.im_save[1]",
             "gen_engine0.u_engine0.u_cmul.im_save[2]", "gen_engine0.u_engine0.u_corr.tap_pair[*]"]
reason = "yosys merged these bits into other registers or moved them through the reference ROM"

[power]
workload = "test=workload"
# Bumps on a 50 um grid for each rail, half a pitch apart, each a 16 um pad
# joined to every M9 strap of its rail under it and fed at five points along
# each.
# Generated by scripts/bump_sources.tcl from the top's floorplan grid
# (make bump-sources).
sources.VDD = [
  ["M9", 28.480, 17.000], ["M9", 28.480, 21.000], ["M9", 28.480, 25.000], ["M9", 28.480, 29.000], ["M9", 28.480, 33.000], ["M9", 22.080, 17.000], ["M9", 22.080, 21.000], ["M9", 22.080, 25.000], ["M9", 22.080, 29.000], ["M9", 22.080, 33.000],
  ["M9", 28.480, 67.000], ["M9", 28.480, 71.000], ["M9", 28.480, 75.000], ["M9", 28.480, 79.000], ["M9", 28.480, 83.000], ["M9", 22.080, 67.000], ["M9", 22.080, 71.000], ["M9", 22.080, 75.000], ["M9", 22.080, 79.000], ["M9", 22.080, 83.000],
  ["M9", 28.480, 117.000], ["M9", 28.480, 121.000], ["M9", 28.480, 125.000], ["M9", 28.480, 129.000], ["M9", 28.480, 133.000], ["M9", 22.080, 117.000], ["M9", 22.080, 121.000], ["M9", 22.080, 125.000], ["M9", 22.080, 129.000], ["M9", 22.080, 133.000],
  ["M9", 28.480, 167.000], ["M9", 28.480, 171.000], ["M9", 28.480, 175.000], ["M9", 28.480, 179.000], ["M9", 28.480, 183.000], ["M9", 22.080, 167.000], ["M9", 22.080, 171.000], ["M9", 22.080, 175.000], ["M9", 22.080, 179.000], ["M9", 22.080, 183.000],
  ["M9", 28.480, 217.000], ["M9", 28.480, 221.000], ["M9", 28.480, 225.000], ["M9", 28.480, 229.000], ["M9", 28.480, 233.000], ["M9", 22.080, 217.000], ["M9", 22.080, 221.000], ["M9", 22.080, 225.000], ["M9", 22.080, 229.000], ["M9", 22.080, 233.000],
  ["M9", 28.480, 267.000], ["M9", 28.480, 271.000], ["M9", 28.480, 275.000], ["M9", 28.480, 279.000], ["M9", 28.480, 283.000], ["M9", 22.080, 267.000], ["M9", 22.080, 271.000], ["M9", 22.080, 275.000], ["M9", 22.080, 279.000], ["M9", 22.080, 283.000],
  ["M9", 28.480, 317.000], ["M9", 28.480, 321.000], ["M9", 28.480, 325.000], ["M9", 28.480, 329.000], ["M9", 28.480, 333.000], ["M9", 22.080, 317.000], ["M9", 22.080, 321.000], ["M9", 22.080, 325.000], ["M9", 22.080, 329.000], ["M9", 22.080, 333.000],
  ["M9", 28.480, 367.000], ["M9", 28.480, 371.000], ["M9", 28.480, 375.000], ["M9", 28.480, 379.000], ["M9", 28.480, 383.000], ["M9", 22.080, 367.000], ["M9", 22.080, 371.000], ["M9", 22.080, 375.000], ["M9", 22.080, 379.000], ["M9", 22.080, 383.000],
  ["M9", 28.480, 417.000], ["M9", 28.480, 421.000], ["M9", 28.480, 425.000], ["M9", 28.480, 429.000], ["M9", 28.480, 433.000], ["M9", 22.080, 417.000], ["M9", 22.080, 421.000], ["M9", 22.080, 425.000], ["M9", 22.080, 429.000], ["M9", 22.080, 433.000],
  ["M9", 28.480, 467.000], ["M9", 28.480, 471.000], ["M9", 28.480, 475.000], ["M9", 28.480, 479.000], ["M9", 28.480, 483.000], ["M9", 22.080, 467.000], ["M9", 22.080, 471.000], ["M9", 22.080, 475.000], ["M9", 22.080, 479.000], ["M9", 22.080, 483.000],
  ["M9", 79.680, 17.000], ["M9", 79.680, 21.000], ["M9", 79.680, 25.000], ["M9", 79.680, 29.000], ["M9", 79.680, 33.000], ["M9", 73.280, 17.000], ["M9", 73.280, 21.000], ["M9", 73.280, 25.000], ["M9", 73.280, 29.000], ["M9", 73.280, 33.000],
  ["M9", 79.680, 67.000], ["M9", 79.680, 71.000], ["M9", 79.680, 75.000], ["M9", 79.680, 79.000], ["M9", 79.680, 83.000], ["M9", 73.280, 67.000], ["M9", 73.280, 71.000], ["M9", 73.280, 75.000], ["M9", 73.280, 79.000], ["M9", 73.280, 83.000],
  ["M9", 79.680, 117.000], ["M9", 79.680, 121.000], ["M9", 79.680, 125.000], ["M9", 79.680, 129.000], ["M9", 79.680, 133.000], ["M9", 73.280, 117.000], ["M9", 73.280, 121.000], ["M9", 73.280, 125.000], ["M9", 73.280, 129.000], ["M9", 73.280, 133.000],
  ["M9", 79.680, 167.000], ["M9", 79.680, 171.000], ["M9", 79.680, 175.000], ["M9", 79.680, 179.000], ["M9", 79.680, 183.000], ["M9", 73.280, 167.000], ["M9", 73.280, 171.000], ["M9", 73.280, 175.000], ["M9", 73.280, 179.000], ["M9", 73.280, 183.000],
  ["M9", 79.680, 217.000], ["M9", 79.680, 221.000], ["M9", 79.680, 225.000], ["M9", 79.680, 229.000], ["M9", 79.680, 233.000], ["M9", 73.280, 217.000], ["M9", 73.280, 221.000], ["M9", 73.280, 225.000], ["M9", 73.280, 229.000], ["M9", 73.280, 233.000],
  ["M9", 79.680, 267.000], ["M9", 79.680, 271.000], ["M9", 79.680, 275.000], ["M9", 79.680, 279.000], ["M9", 79.680, 283.000], ["M9", 73.280, 267.000], ["M9", 73.280, 271.000], ["M9", 73.280, 275.000], ["M9", 73.280, 279.000], ["M9", 73.280, 283.000],
  ["M9", 79.680, 317.000], ["M9", 79.680, 321.000], ["M9", 79.680, 325.000], ["M9", 79.680, 329.000], ["M9", 79.680, 333.000], ["M9", 73.280, 317.000], ["M9", 73.280, 321.000], ["M9", 73.280, 325.000], ["M9", 73.280, 329.000], ["M9", 73.280, 333.000],
  ["M9", 79.680, 367.000], ["M9", 79.680, 371.000], ["M9", 79.680, 375.000], ["M9", 79.680, 379.000], ["M9", 79.680, 383.000], ["M9", 73.280, 367.000], ["M9", 73.280, 371.000], ["M9", 73.280, 375.000], ["M9", 73.280, 379.000], ["M9", 73.280, 383.000],
  ["M9", 79.680, 417.000], ["M9", 79.680, 421.000], ["M9", 79.680, 425.000], ["M9", 79.680, 429.000], ["M9", 79.680, 433.000], ["M9", 73.280, 417.000], ["M9", 73.280, 421.000], ["M9", 73.280, 425.000], ["M9", 73.280, 429.000], ["M9", 73.280, 433.000],
  ["M9", 79.680, 467.000], ["M9", 79.680, 471.000], ["M9", 79.680, 475.000], ["M9", 79.680, 479.000], ["M9", 79.680, 483.000], ["M9", 73.280, 467.000], ["M9", 73.280, 471.000], ["M9", 73.280, 475.000], ["M9", 73.280, 479.000], ["M9", 73.280, 483.000],
  ["M9", 130.880, 17.000], ["M9", 130.880, 21.000], ["M9", 130.880, 25.000], ["M9", 130.880, 29.000], ["M9", 130.880, 33.000], ["M9", 124.480, 17.000], ["M9", 124.480, 21.000], ["M9", 124.480, 25.000], ["M9", 124.480, 29.000], ["M9", 124.480, 33.000], ["M9", 118.080, 17.000], ["M9", 118.080, 21.000], ["M9", 118.080, 25.000], ["M9", 118.080, 29.000], ["M9", 118.080, 33.000],
  ["M9", 130.880, 67.000], ["M9", 130.880, 71.000], ["M9", 130.880, 75.000], ["M9", 130.880, 79.000], ["M9", 130.880, 83.000], ["M9", 124.480, 67.000], ["M9", 124.480, 71.000], ["M9", 124.480, 75.000], ["M9", 124.480, 79.000], ["M9", 124.480, 83.000], ["M9", 118.080, 67.000], ["M9", 118.080, 71.000], ["M9", 118.080, 75.000], ["M9", 118.080, 79.000], ["M9", 118.080, 83.000],
  ["M9", 130.880, 117.000], ["M9", 130.880, 121.000], ["M9", 130.880, 125.000], ["M9", 130.880, 129.000], ["M9", 130.880, 133.000], ["M9", 124.480, 117.000], ["M9", 124.480, 121.000], ["M9", 124.480, 125.000], ["M9", 124.480, 129.000], ["M9", 124.480, 133.000], ["M9", 118.080, 117.000], ["M9", 118.080, 121.000], ["M9", 118.080, 125.000], ["M9", 118.080, 129.000], ["M9", 118.080, 133.000],
  ["M9", 130.880, 167.000], ["M9", 130.880, 171.000], ["M9", 130.880, 175.000], ["M9", 130.880, 179.000], ["M9", 130.880, 183.000], ["M9", 124.480, 167.000], ["M9", 124.480, 171.000], ["M9", 124.480, 175.000], ["M9", 124.480, 179.000], ["M9", 124.480, 183.000], ["M9", 118.080, 167.000], ["M9", 118.080, 171.000], ["M9", 118.080, 175.000], ["M9", 118.080, 179.000], ["M9", 118.080, 183.000],
  ["M9", 130.880, 217.000], ["M9", 130.880, 221.000], ["M9", 130.880, 225.000], ["M9", 130.880, 229.000], ["M9", 130.880, 233.000], ["M9", 124.480, 217.000], ["M9", 124.480, 221.000], ["M9", 124.480, 225.000], ["M9", 124.480, 229.000], ["M9", 124.480, 233.000], ["M9", 118.080, 217.000], ["M9", 118.080, 221.000], ["M9", 118.080, 225.000], ["M9", 118.080, 229.000], ["M9", 118.080, 233.000],
  ["M9", 130.880, 267.000], ["M9", 130.880, 271.000], ["M9", 130.880, 275.000], ["M9", 130.880, 279.000], ["M9", 130.880, 283.000], ["M9", 124.480, 267.000], ["M9", 124.480, 271.000], ["M9", 124.480, 275.000], ["M9", 124.480, 279.000], ["M9", 124.480, 283.000], ["M9", 118.080, 267.000], ["M9", 118.080, 271.000], ["M9", 118.080, 275.000], ["M9", 118.080, 279.000], ["M9", 118.080, 283.000],
  ["M9", 130.880, 317.000], ["M9", 130.880, 321.000], ["M9", 130.880, 325.000], ["M9", 130.880, 329.000], ["M9", 130.880, 333.000], ["M9", 124.480, 317.000], ["M9", 124.480, 321.000], ["M9", 124.480, 325.000], ["M9", 124.480, 329.000], ["M9", 124.480, 333.000], ["M9", 118.080, 317.000], ["M9", 118.080, 321.000], ["M9", 118.080, 325.000], ["M9", 118.080, 329.000], ["M9", 118.080, 333.000],
  ["M9", 130.880, 367.000], ["M9", 130.880, 371.000], ["M9", 130.880, 375.000], ["M9", 130.880, 379.000], ["M9", 130.880, 383.000], ["M9", 124.480, 367.000], ["M9", 124.480, 371.000], ["M9", 124.480, 375.000], ["M9", 124.480, 379.000], ["M9", 124.480, 383.000], ["M9", 118.080, 367.000], ["M9", 118.080, 371.000], ["M9", 118.080, 375.000], ["M9", 118.080, 379.000], ["M9", 118.080, 383.000],
  ["M9", 130.880, 417.000], ["M9", 130.880, 421.000], ["M9", 130.880, 425.000], ["M9", 130.880, 429.000], ["M9", 130.880, 433.000], ["M9", 124.480, 417.000], ["M9", 124.480, 421.000], ["M9", 124.480, 425.000], ["M9", 124.480, 429.000], ["M9", 124.480, 433.000], ["M9", 118.080, 417.000], ["M9", 118.080, 421.000], ["M9", 118.080, 425.000], ["M9", 118.080, 429.000], ["M9", 118.080, 433.000],
  ["M9", 130.880, 467.000], ["M9", 130.880, 471.000], ["M9", 130.880, 475.000], ["M9", 130.880, 479.000], ["M9", 130.880, 483.000], ["M9", 124.480, 467.000], ["M9", 124.480, 471.000], ["M9", 124.480, 475.000], ["M9", 124.480, 479.000], ["M9", 124.480, 483.000], ["M9", 118.080, 467.000], ["M9", 118.080, 471.000], ["M9", 118.080, 475.000], ["M9", 118.080, 479.000], ["M9", 118.080, 483.000],
  ["M9", 182.080, 17.000], ["M9", 182.080, 21.000], ["M9", 182.080, 25.000], ["M9", 182.080, 29.000], ["M9", 182.080, 33.000], ["M9", 175.680, 17.000], ["M9", 175.680, 21.000], ["M9", 175.680, 25.000], ["M9", 175.680, 29.000], ["M9", 175.680, 33.000], ["M9", 169.280, 17.000], ["M9", 169.280, 21.000], ["M9", 169.280, 25.000], ["M9", 169.280, 29.000], ["M9", 169.280, 33.000],
  ["M9", 182.080, 67.000], ["M9", 182.080, 71.000], ["M9", 182.080, 75.000], ["M9", 182.080, 79.000], ["M9", 182.080, 83.000], ["M9", 175.680, 67.000], ["M9", 175.680, 71.000], ["M9", 175.680, 75.000], ["M9", 175.680, 79.000], ["M9", 175.680, 83.000], ["M9", 169.280, 67.000], ["M9", 169.280, 71.000], ["M9", 169.280, 75.000], ["M9", 169.280, 79.000], ["M9", 169.280, 83.000],
  ["M9", 182.080, 117.000], ["M9", 182.080, 121.000], ["M9", 182.080, 125.000], ["M9", 182.080, 129.000], ["M9", 182.080, 133.000], ["M9", 175.680, 117.000], ["M9", 175.680, 121.000], ["M9", 175.680, 125.000], ["M9", 175.680, 129.000], ["M9", 175.680, 133.000], ["M9", 169.280, 117.000], ["M9", 169.280, 121.000], ["M9", 169.280, 125.000], ["M9", 169.280, 129.000], ["M9", 169.280, 133.000],
  ["M9", 182.080, 167.000], ["M9", 182.080, 171.000], ["M9", 182.080, 175.000], ["M9", 182.080, 179.000], ["M9", 182.080, 183.000], ["M9", 175.680, 167.000], ["M9", 175.680, 171.000], ["M9", 175.680, 175.000], ["M9", 175.680, 179.000], ["M9", 175.680, 183.000], ["M9", 169.280, 167.000], ["M9", 169.280, 171.000], ["M9", 169.280, 175.000], ["M9", 169.280, 179.000], ["M9", 169.280, 183.000],
  ["M9", 182.080, 217.000], ["M9", 182.080, 221.000], ["M9", 182.080, 225.000], ["M9", 182.080, 229.000], ["M9", 182.080, 233.000], ["M9", 175.680, 217.000], ["M9", 175.680, 221.000], ["M9", 175.680, 225.000], ["M9", 175.680, 229.000], ["M9", 175.680, 233.000], ["M9", 169.280, 217.000], ["M9", 169.280, 221.000], ["M9", 169.280, 225.000], ["M9", 169.280, 229.000], ["M9", 169.280, 233.000],
  ["M9", 182.080, 267.000], ["M9", 182.080, 271.000], ["M9", 182.080, 275.000], ["M9", 182.080, 279.000], ["M9", 182.080, 283.000], ["M9", 175.680, 267.000], ["M9", 175.680, 271.000], ["M9", 175.680, 275.000], ["M9", 175.680, 279.000], ["M9", 175.680, 283.000], ["M9", 169.280, 267.000], ["M9", 169.280, 271.000], ["M9", 169.280, 275.000], ["M9", 169.280, 279.000], ["M9", 169.280, 283.000],
  ["M9", 182.080, 317.000], ["M9", 182.080, 321.000], ["M9", 182.080, 325.000], ["M9", 182.080, 329.000], ["M9", 182.080, 333.000], ["M9", 175.680, 317.000], ["M9", 175.680, 321.000], ["M9", 175.680, 325.000], ["M9", 175.680, 329.000], ["M9", 175.680, 333.000], ["M9", 169.280, 317.000], ["M9", 169.280, 321.000], ["M9", 169.280, 325.000], ["M9", 169.280, 329.000], ["M9", 169.280, 333.000],
  ["M9", 182.080, 367.000], ["M9", 182.080, 371.000], ["M9", 182.080, 375.000], ["M9", 182.080, 379.000], ["M9", 182.080, 383.000], ["M9", 175.680, 367.000], ["M9", 175.680, 371.000], ["M9", 175.680, 375.000], ["M9", 175.680, 379.000], ["M9", 175.680, 383.000], ["M9", 169.280, 367.000], ["M9", 169.280, 371.000], ["M9", 169.280, 375.000], ["M9", 169.280, 379.000], ["M9", 169.280, 383.000],
  ["M9", 182.080, 417.000], ["M9", 182.080, 421.000], ["M9", 182.080, 425.000], ["M9", 182.080, 429.000], ["M9", 182.080, 433.000], ["M9", 175.680, 417.000], ["M9", 175.680, 421.000], ["M9", 175.680, 425.000], ["M9", 175.680, 429.000], ["M9", 175.680, 433.000], ["M9", 169.280, 417.000], ["M9", 169.280, 421.000], ["M9", 169.280, 425.000], ["M9", 169.280, 429.000], ["M9", 169.280, 433.000],
  ["M9", 182.080, 467.000], ["M9", 182.080, 471.000], ["M9", 182.080, 475.000], ["M9", 182.080, 479.000], ["M9", 182.080, 483.000], ["M9", 175.680, 467.000], ["M9", 175.680, 471.000], ["M9", 175.680, 475.000], ["M9", 175.680, 479.000], ["M9", 175.680, 483.000], ["M9", 169.280, 467.000], ["M9", 169.280, 471.000], ["M9", 169.280, 475.000], ["M9", 169.280, 479.000], ["M9", 169.280, 483.000]
]
sources.VSS = [
  ["M9", 57.280, 42.000], ["M9", 57.280, 46.000], ["M9", 57.280, 50.000], ["M9", 57.280, 54.000], ["M9", 57.280, 58.000], ["M9", 50.880, 42.000], ["M9", 50.880, 46.000], ["M9", 50.880, 50.000], ["M9", 50.880, 54.000], ["M9", 50.880, 58.000], ["M9", 44.480, 42.000], ["M9", 44.480, 46.000], ["M9", 44.480, 50.000], ["M9", 44.480, 54.000], ["M9", 44.480, 58.000],
  ["M9", 57.280, 92.000], ["M9", 57.280, 96.000], ["M9", 57.280, 100.000], ["M9", 57.280, 104.000], ["M9", 57.280, 108.000], ["M9", 50.880, 92.000], ["M9", 50.880, 96.000], ["M9", 50.880, 100.000], ["M9", 50.880, 104.000], ["M9", 50.880, 108.000], ["M9", 44.480, 92.000], ["M9", 44.480, 96.000], ["M9", 44.480, 100.000], ["M9", 44.480, 104.000], ["M9", 44.480, 108.000],
  ["M9", 57.280, 142.000], ["M9", 57.280, 146.000], ["M9", 57.280, 150.000], ["M9", 57.280, 154.000], ["M9", 57.280, 158.000], ["M9", 50.880, 142.000], ["M9", 50.880, 146.000], ["M9", 50.880, 150.000], ["M9", 50.880, 154.000], ["M9", 50.880, 158.000], ["M9", 44.480, 142.000], ["M9", 44.480, 146.000], ["M9", 44.480, 150.000], ["M9", 44.480, 154.000], ["M9", 44.480, 158.000],
  ["M9", 57.280, 192.000], ["M9", 57.280, 196.000], ["M9", 57.280, 200.000], ["M9", 57.280, 204.000], ["M9", 57.280, 208.000], ["M9", 50.880, 192.000], ["M9", 50.880, 196.000], ["M9", 50.880, 200.000], ["M9", 50.880, 204.000], ["M9", 50.880, 208.000], ["M9", 44.480, 192.000], ["M9", 44.480, 196.000], ["M9", 44.480, 200.000], ["M9", 44.480, 204.000], ["M9", 44.480, 208.000],
  ["M9", 57.280, 242.000], ["M9", 57.280, 246.000], ["M9", 57.280, 250.000], ["M9", 57.280, 254.000], ["M9", 57.280, 258.000], ["M9", 50.880, 242.000], ["M9", 50.880, 246.000], ["M9", 50.880, 250.000], ["M9", 50.880, 254.000], ["M9", 50.880, 258.000], ["M9", 44.480, 242.000], ["M9", 44.480, 246.000], ["M9", 44.480, 250.000], ["M9", 44.480, 254.000], ["M9", 44.480, 258.000],
  ["M9", 57.280, 292.000], ["M9", 57.280, 296.000], ["M9", 57.280, 300.000], ["M9", 57.280, 304.000], ["M9", 57.280, 308.000], ["M9", 50.880, 292.000], ["M9", 50.880, 296.000], ["M9", 50.880, 300.000], ["M9", 50.880, 304.000], ["M9", 50.880, 308.000], ["M9", 44.480, 292.000], ["M9", 44.480, 296.000], ["M9", 44.480, 300.000], ["M9", 44.480, 304.000], ["M9", 44.480, 308.000],
  ["M9", 57.280, 342.000], ["M9", 57.280, 346.000], ["M9", 57.280, 350.000], ["M9", 57.280, 354.000], ["M9", 57.280, 358.000], ["M9", 50.880, 342.000], ["M9", 50.880, 346.000], ["M9", 50.880, 350.000], ["M9", 50.880, 354.000], ["M9", 50.880, 358.000], ["M9", 44.480, 342.000], ["M9", 44.480, 346.000], ["M9", 44.480, 350.000], ["M9", 44.480, 354.000], ["M9", 44.480, 358.000],
  ["M9", 57.280, 392.000], ["M9", 57.280, 396.000], ["M9", 57.280, 400.000], ["M9", 57.280, 404.000], ["M9", 57.280, 408.000], ["M9", 50.880, 392.000], ["M9", 50.880, 396.000], ["M9", 50.880, 400.000], ["M9", 50.880, 404.000], ["M9", 50.880, 408.000], ["M9", 44.480, 392.000], ["M9", 44.480, 396.000], ["M9", 44.480, 400.000], ["M9", 44.480, 404.000], ["M9", 44.480, 408.000],
  ["M9", 57.280, 442.000], ["M9", 57.280, 446.000], ["M9", 57.280, 450.000], ["M9", 57.280, 454.000], ["M9", 57.280, 458.000], ["M9", 50.880, 442.000], ["M9", 50.880, 446.000], ["M9", 50.880, 450.000], ["M9", 50.880, 454.000], ["M9", 50.880, 458.000], ["M9", 44.480, 442.000], ["M9", 44.480, 446.000], ["M9", 44.480, 450.000], ["M9", 44.480, 454.000], ["M9", 44.480, 458.000],
  ["M9", 57.280, 492.000], ["M9", 57.280, 496.000], ["M9", 57.280, 500.000], ["M9", 57.280, 504.000], ["M9", 50.880, 492.000], ["M9", 50.880, 496.000], ["M9", 50.880, 500.000], ["M9", 50.880, 504.000], ["M9", 44.480, 492.000], ["M9", 44.480, 496.000], ["M9", 44.480, 500.000], ["M9", 44.480, 504.000],
  ["M9", 102.080, 42.000], ["M9", 102.080, 46.000], ["M9", 102.080, 50.000], ["M9", 102.080, 54.000], ["M9", 102.080, 58.000], ["M9", 95.680, 42.000], ["M9", 95.680, 46.000], ["M9", 95.680, 50.000], ["M9", 95.680, 54.000], ["M9", 95.680, 58.000],
  ["M9", 102.080, 92.000], ["M9", 102.080, 96.000], ["M9", 102.080, 100.000], ["M9", 102.080, 104.000], ["M9", 102.080, 108.000], ["M9", 95.680, 92.000], ["M9", 95.680, 96.000], ["M9", 95.680, 100.000], ["M9", 95.680, 104.000], ["M9", 95.680, 108.000],
  ["M9", 102.080, 142.000], ["M9", 102.080, 146.000], ["M9", 102.080, 150.000], ["M9", 102.080, 154.000], ["M9", 102.080, 158.000], ["M9", 95.680, 142.000], ["M9", 95.680, 146.000], ["M9", 95.680, 150.000], ["M9", 95.680, 154.000], ["M9", 95.680, 158.000],
  ["M9", 102.080, 192.000], ["M9", 102.080, 196.000], ["M9", 102.080, 200.000], ["M9", 102.080, 204.000], ["M9", 102.080, 208.000], ["M9", 95.680, 192.000], ["M9", 95.680, 196.000], ["M9", 95.680, 200.000], ["M9", 95.680, 204.000], ["M9", 95.680, 208.000],
  ["M9", 102.080, 242.000], ["M9", 102.080, 246.000], ["M9", 102.080, 250.000], ["M9", 102.080, 254.000], ["M9", 102.080, 258.000], ["M9", 95.680, 242.000], ["M9", 95.680, 246.000], ["M9", 95.680, 250.000], ["M9", 95.680, 254.000], ["M9", 95.680, 258.000],
  ["M9", 102.080, 292.000], ["M9", 102.080, 296.000], ["M9", 102.080, 300.000], ["M9", 102.080, 304.000], ["M9", 102.080, 308.000], ["M9", 95.680, 292.000], ["M9", 95.680, 296.000], ["M9", 95.680, 300.000], ["M9", 95.680, 304.000], ["M9", 95.680, 308.000],
  ["M9", 102.080, 342.000], ["M9", 102.080, 346.000], ["M9", 102.080, 350.000], ["M9", 102.080, 354.000], ["M9", 102.080, 358.000], ["M9", 95.680, 342.000], ["M9", 95.680, 346.000], ["M9", 95.680, 350.000], ["M9", 95.680, 354.000], ["M9", 95.680, 358.000],
  ["M9", 102.080, 392.000], ["M9", 102.080, 396.000], ["M9", 102.080, 400.000], ["M9", 102.080, 404.000], ["M9", 102.080, 408.000], ["M9", 95.680, 392.000], ["M9", 95.680, 396.000], ["M9", 95.680, 400.000], ["M9", 95.680, 404.000], ["M9", 95.680, 408.000],
  ["M9", 102.080, 442.000], ["M9", 102.080, 446.000], ["M9", 102.080, 450.000], ["M9", 102.080, 454.000], ["M9", 102.080, 458.000], ["M9", 95.680, 442.000], ["M9", 95.680, 446.000], ["M9", 95.680, 450.000], ["M9", 95.680, 454.000], ["M9", 95.680, 458.000],
  ["M9", 102.080, 492.000], ["M9", 102.080, 496.000], ["M9", 102.080, 500.000], ["M9", 102.080, 504.000], ["M9", 95.680, 492.000], ["M9", 95.680, 496.000], ["M9", 95.680, 500.000], ["M9", 95.680, 504.000],
  ["M9", 153.280, 42.000], ["M9", 153.280, 46.000], ["M9", 153.280, 50.000], ["M9", 153.280, 54.000], ["M9", 153.280, 58.000], ["M9", 146.880, 42.000], ["M9", 146.880, 46.000], ["M9", 146.880, 50.000], ["M9", 146.880, 54.000], ["M9", 146.880, 58.000],
  ["M9", 153.280, 92.000], ["M9", 153.280, 96.000], ["M9", 153.280, 100.000], ["M9", 153.280, 104.000], ["M9", 153.280, 108.000], ["M9", 146.880, 92.000], ["M9", 146.880, 96.000], ["M9", 146.880, 100.000], ["M9", 146.880, 104.000], ["M9", 146.880, 108.000],
  ["M9", 153.280, 142.000], ["M9", 153.280, 146.000], ["M9", 153.280, 150.000], ["M9", 153.280, 154.000], ["M9", 153.280, 158.000], ["M9", 146.880, 142.000], ["M9", 146.880, 146.000], ["M9", 146.880, 150.000], ["M9", 146.880, 154.000], ["M9", 146.880, 158.000],
  ["M9", 153.280, 192.000], ["M9", 153.280, 196.000], ["M9", 153.280, 200.000], ["M9", 153.280, 204.000], ["M9", 153.280, 208.000], ["M9", 146.880, 192.000], ["M9", 146.880, 196.000], ["M9", 146.880, 200.000], ["M9", 146.880, 204.000], ["M9", 146.880, 208.000],
  ["M9", 153.280, 242.000], ["M9", 153.280, 246.000], ["M9", 153.280, 250.000], ["M9", 153.280, 254.000], ["M9", 153.280, 258.000], ["M9", 146.880, 242.000], ["M9", 146.880, 246.000], ["M9", 146.880, 250.000], ["M9", 146.880, 254.000], ["M9", 146.880, 258.000],
  ["M9", 153.280, 292.000], ["M9", 153.280, 296.000], ["M9", 153.280, 300.000], ["M9", 153.280, 304.000], ["M9", 153.280, 308.000], ["M9", 146.880, 292.000], ["M9", 146.880, 296.000], ["M9", 146.880, 300.000], ["M9", 146.880, 304.000], ["M9", 146.880, 308.000],
  ["M9", 153.280, 342.000], ["M9", 153.280, 346.000], ["M9", 153.280, 350.000], ["M9", 153.280, 354.000], ["M9", 153.280, 358.000], ["M9", 146.880, 342.000], ["M9", 146.880, 346.000], ["M9", 146.880, 350.000], ["M9", 146.880, 354.000], ["M9", 146.880, 358.000],
  ["M9", 153.280, 392.000], ["M9", 153.280, 396.000], ["M9", 153.280, 400.000], ["M9", 153.280, 404.000], ["M9", 153.280, 408.000], ["M9", 146.880, 392.000], ["M9", 146.880, 396.000], ["M9", 146.880, 400.000], ["M9", 146.880, 404.000], ["M9", 146.880, 408.000],
  ["M9", 153.280, 442.000], ["M9", 153.280, 446.000], ["M9", 153.280, 450.000], ["M9", 153.280, 454.000], ["M9", 153.280, 458.000], ["M9", 146.880, 442.000], ["M9", 146.880, 446.000], ["M9", 146.880, 450.000], ["M9", 146.880, 454.000], ["M9", 146.880, 458.000],
  ["M9", 153.280, 492.000], ["M9", 153.280, 496.000], ["M9", 153.280, 500.000], ["M9", 153.280, 504.000], ["M9", 146.880, 492.000], ["M9", 146.880, 496.000], ["M9", 146.880, 500.000], ["M9", 146.880, 504.000],
  ["M9", 198.080, 42.000], ["M9", 198.080, 46.000], ["M9", 198.080, 50.000], ["M9", 198.080, 54.000], ["M9", 198.080, 58.000],
  ["M9", 198.080, 92.000], ["M9", 198.080, 96.000], ["M9", 198.080, 100.000], ["M9", 198.080, 104.000], ["M9", 198.080, 108.000],
  ["M9", 198.080, 142.000], ["M9", 198.080, 146.000], ["M9", 198.080, 150.000], ["M9", 198.080, 154.000], ["M9", 198.080, 158.000],
  ["M9", 198.080, 192.000], ["M9", 198.080, 196.000], ["M9", 198.080, 200.000], ["M9", 198.080, 204.000], ["M9", 198.080, 208.000],
  ["M9", 198.080, 242.000], ["M9", 198.080, 246.000], ["M9", 198.080, 250.000], ["M9", 198.080, 254.000], ["M9", 198.080, 258.000],
  ["M9", 198.080, 292.000], ["M9", 198.080, 296.000], ["M9", 198.080, 300.000], ["M9", 198.080, 304.000], ["M9", 198.080, 308.000],
  ["M9", 198.080, 342.000], ["M9", 198.080, 346.000], ["M9", 198.080, 350.000], ["M9", 198.080, 354.000], ["M9", 198.080, 358.000],
  ["M9", 198.080, 392.000], ["M9", 198.080, 396.000], ["M9", 198.080, 400.000], ["M9", 198.080, 404.000], ["M9", 198.080, 408.000],
  ["M9", 198.080, 442.000], ["M9", 198.080, 446.000], ["M9", 198.080, 450.000], ["M9", 198.080, 454.000], ["M9", 198.080, 458.000],
  ["M9", 198.080, 492.000], ["M9", 198.080, 496.000], ["M9", 198.080, 500.000], ["M9", 198.080, 504.000]
]

# AXI4-Lite fields that the register map leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "reads always answer OKAY and writes OKAY or SLVERR (2), so those bits never rise"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at byte addresses, and bits [1:0] of an address are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field of the register map lies above bit 22; those bits are reserved"

# hand-off views (make views), kept in views/
[[rebuilt]]
committed = "views/cca_top/cca_top.lef"
built = "build/views/cca_top/cca_top.lef"

[[rebuilt]]
committed = "views/cca_top/cca_top_*.lib"
built = "build/views/cca_top/cca_top_*.lib"

[[rebuilt]]
committed = "views/cca_top/cca_top_*.sdc"
built = "build/views/cca_top/cca_top_*.sdc"
