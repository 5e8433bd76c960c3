run,time_utc,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,record
radio-synth-1,2026-12-23 22:40,cca_radio,synthesis,uncommitted,,,,,,5586,44411,,,size_first_synthesis.rst
top-synth-1,2026-12-24 00:00,cca_top,synthesis,uncommitted,,,,,,11640,91622,,,size_first_synthesis.rst
radio-place-1,2026-12-23 23:25,cca_radio,placement,uncommitted,53.7,0.0,-8.0,,,6693,47704,52.1,20.8,cca_radio_place.rst
radio-place-2,2026-12-23 23:59,cca_radio,placement,uncommitted,,,,,,,,54.5,,cca_radio_place.rst
radio-place-3,2026-12-24 00:12,cca_radio,placement,uncommitted,174.8,0.0,-3.5,,,7611,51474,56.3,37.5,cca_radio_place.rst
radio-place-4,2026-12-24 00:56,cca_radio,placement,uncommitted,191.6,0.0,9.8,,,9551,64306,57.9,0.0,cca_radio_place.rst
top-synth-2,2026-12-24 01:00,cca_top,synthesis,uncommitted,,,,,,7630,59899,,,size_first_synthesis.rst
top-place-1,2026-12-24 01:16,cca_top,placement,uncommitted,-140.9,-7741.9,-804.2,,,8099,60040,80.4,0.1,cca_top_place.rst
ci-1,2026-12-24 01:21,cca_radio,placement,uncommitted,188.7,0.0,1.6,,,9549,64299,56.7,0.0,ci_first_run.rst
top-place-2,2026-12-24 01:50,cca_top,placement,uncommitted,-84.0,-411.6,-804.2,,,8367,62604,80.6,0.0,cca_top_place.rst
top-place-3,2026-12-24 02:44,cca_top,placement,f2fa537,14.5,0.0,-762.3,,,8362,62554,79.9,0.0,cca_top_place.rst
ci-2,2026-12-24 03:08,cca_radio,placement,1a8594a,181.0,0.0,2.9,,,9550,64291,56.7,0.0,ci_first_run.rst
radio-cts-1,2026-12-24 03:33,cca_radio,clock tree,2bd27de,71.5,0.0,37.3,,,,,61.4,0.5,first_full_pass.rst
radio-grt-1,2026-12-24 04:39,cca_radio,global route,2bd27de,56.7,0.0,34.2,0,,,,,,first_full_pass.rst
radio-drt-1,2026-12-24 05:45,cca_radio,detailed route (killed),2bd27de,,,,,0,,,,,first_full_pass.rst
top-cts-1,2026-12-24 03:55,cca_top,clock tree,uncommitted,-943.7,-511337.1,-1454.1,,,,,,,first_full_pass.rst
top-cts-2,2026-12-24 04:20,cca_top,clock tree,uncommitted,-298.3,-51867.2,-488.8,,,,,,,first_full_pass.rst
top-cts-3,2026-12-24 04:37,cca_top,clock tree,uncommitted,-32.8,,-112.0,,,,,,,first_full_pass.rst
top-cts-4,2026-12-24 04:50,cca_top,clock tree,2bd27de,0.1,,-195.0,,,,,,,first_full_pass.rst
top-grt-1,2026-12-24 05:40,cca_top,global route,2bd27de,,,,0,,,,,,first_full_pass.rst
ci-3,2026-12-24 06:34,cca_radio,placement,45e2992,188.5,0.0,9.9,,,8409,53721,50.4,0.0,ci_first_run.rst
radio-route-2,2026-12-24 07:44,cca_radio,routed (signoff),aacbbd4,85.7,,-273.8,0,0,9177,,55.0,,second_pass.rst
top-route-2,2026-12-24 08:35,cca_top,routed (signoff timing),aacbbd4,-56.2,,-410.3,0,,,,,,second_pass.rst
radio-route-3,2026-12-24 14:41,cca_radio,routed (signoff before ECO),dc005a0,109.0,,-29.2,0,0,9231,,,,third_pass.rst
ci-4,2026-12-24 15:00,cca_radio,placement,7adfa0f,,,,,,,,,,third_pass.rst
radio-route-4,2026-12-24 17:51,cca_radio,routed with the ECO before detailed routing (signoff),dfad048,44.6,,-5.1,0,0,9231,58810,55.2,,fourth_pass.rst
ci-5,2026-12-24 17:23,cca_radio,placement,040ccf6,,,,,,,,,,fourth_pass.rst
top-route-4,2026-12-24 20:13,cca_top,routed with the ECO before detailed routing (signoff),0d7c3a4,-111.3,-431.2,-17.9,0,0,9057,56616,,2.57,fourth_pass.rst
ci-6,2026-12-24 20:20,cca_radio,placement,0d7c3a4,,,,,,,,,,fourth_pass.rst
ci-7,2026-12-24 23:15,cca_radio,placement,72372d0,,,,,,,,53.9,,fifth_pass.rst
radio-route-5,2026-12-24 23:58,cca_radio,routed with ECO hold sessions at FF in shift (signoff PASS),cf04740,98.4,,5.4,0,0,9214,58810,58.8,0.59,fifth_pass.rst
top-route-5,2026-12-25 02:45,cca_top,routed with the port net rename (signoff OPEN),aeb7bc7,-16.4,-110.6,-2.1,0,9,9001,56496,,2.39,fifth_pass.rst
ci-8,2026-12-25 02:53,cca_radio,placement,aeb7bc7,,,,,,,,,,fifth_pass.rst
top-ir-5,2026-12-25 03:48,cca_top,fifth pass routed database with the 6.4 um M8 and M9 grid (signoff --only ir),cb6a903,,,,,,,,,,sixth_pass.rst
top-vt-5,2026-12-25 04:14,cca_top,fifth pass routed database with the threshold ECO (signoff FAIL on stale pending rows),83d0e22,11.6,0,0.4,0,9,,56496,,,sixth_pass.rst
top-cts-5,2026-12-25 04:40,cca_top,fifth pass placement with the clock mux at the sinks' middle (tree step at the placement estimate),5c181fd,-17.1,,15.4,,,,,,,sixth_pass.rst
top-drt-5,2026-12-25 05:00,cca_top,fifth pass ECO database with the M2 strip (detailed route stopped at its tenth iteration),f54e70a,,,,,16,,,,,sixth_pass.rst
radio-route-6,2026-12-25 05:29,cca_radio,routed with ECO hold sessions at FF in shift (signoff PASS),5c181fd,98.4,0,5.4,0,0,9214,58810,58.8,0.59,sixth_pass.rst
top-route-6,2026-12-25 07:09,cca_top,routed with the threshold ECO (signoff OPEN),5c181fd,17.7,0,2.3,0,5,9019,56496,,2.44,sixth_pass.rst
ci-9,2026-12-25 08:00,cca_radio,placement,5270c12,,,,,,,,,,sixth_pass.rst
top-drt-6,2026-12-25 10:23,cca_top,sixth pass ECO database with the SRAMs on the routing grid and M3/M5 pin-edge guards (detailed route to the end),b0ef8c7,,,,,0,,,,,seventh_pass.rst
radio-eco-7,2026-12-25 09:51,cca_radio,global route and ECO with the stream inputs held 40 ps early in shift (shift hold session at FF),02413e0,,,5.1,,,,,,,seventh_pass.rst
radio-route-7,2026-12-25 13:39,cca_radio,routed with the stream inputs held 40 ps early in shift (signoff PASS; --release PASS),b0ef8c7,103.3,0,6.7,0,0,9285,58810,59.3,,seventh_pass.rst
top-route-7a,2026-12-25 13:17,cca_top,routed with the threshold ECO (first signoff FAIL on hold -0.64 ps at FF),b0ef8c7,13.2,0,-1.1,0,0,,56496,,,seventh_pass.rst
top-route-7,2026-12-25 14:46,cca_top,same routed database with the threshold ECO's flop and revert steps (signoff OPEN on mutants),f475698,13.2,0,0.9,0,0,,56496,,,seventh_pass.rst
ci-10,2026-12-25 12:03,cca_radio,placement,a202d87,,,,,,,,54.2,,seventh_pass.rst
ci-11,2026-12-25 14:26,cca_radio,placement,a652ec5,,,,,,,,,,seventh_pass.rst
top-route-7b,2026-12-25 15:27,cca_top,same routed database with the threshold ECO at 8 ps of shift hold margin (signoff OPEN on mutants),5bf17c2,13.2,0,0.92,0,0,,56496,,,seventh_pass.rst
ci-12,2026-12-25 15:50,cca_radio,placement,230553b,,,,,,,,,,seventh_pass.rst
top-vt-8t,2026-12-25 16:44,cca_top,seventh pass's routed top: flow views with the SPEF first and the shift input budget 10 ps early; final report and threshold ECO again (timing PASS; flat hold shift -0.9 ps),7261240,13.2,0,5.5,0,,,56496,,,eighth_pass.rst
radio-route-8,2026-12-25 17:13,cca_radio,unattended make signoff; layout identical to the seventh pass (signoff PASS),7261240,103.3,0,6.7,0,0,9285,58810,59.3,,eighth_pass.rst
ci-13,2026-12-25 18:16,cca_radio,placement,5814d5d,,,,,,,,,,eighth_pass.rst
top-route-8,2026-12-25 18:55,cca_top,unattended make signoff (signoff FAIL on stale views; OPEN on mutants with the run's views at 19:23; flat hold -6.6 ps),7261240,14.8,0,4.8,0,0,,56496,,,eighth_pass.rst
ci-14,2026-12-25 20:11,cca_radio,placement,a4c9f4c,,,,,,,,,,eighth_pass.rst
top-route-8v,2026-12-25 20:11,cca_top,eighth pass layout read with views that drop the SDC output load (signoff FAIL on hold; OPEN on slack with its pending row),29dbe7b,14.8,0,-12.9,0,0,,56496,,,eighth_pass.rst
ci-15,2026-12-25 21:00,cca_radio,placement,094682f,,,,,,,,,,eighth_pass.rst
flat-handoff-8,2026-12-25 21:37,cca_top,eighth pass's layout in flat timing with the top's hand-off SDCs (setup +14.8 ps; hold FF -6.6 ps in F/E/shift with shift TNS -341.9 ps as F's; skew 103.0 ps),48bad3a,14.8,0,-6.6,,,,,,,ninth_pass.rst
top-cts-clkbuf,2026-12-25 22:08,cca_top,tree stage on the eighth pass's placement with a buffer beside each partition clock pin (pin edges 299/301/88/45 to 20 ps; partition register estimates 876-893 ps against a top mean of 887 ps),48bad3a,-17.0,,,,,,,,,ninth_pass.rst
radio-route-9,2026-12-25 22:12,cca_radio,make signoff; layout identical to the seventh and eighth passes (signoff PASS),48bad3a,103.3,0,6.7,0,0,9285,58810,59.3,,ninth_pass.rst
top-route-9,2026-12-25 23:45,cca_top,make signoff closed against the fixed views (signoff FAIL on stale views and a stale pending row; flat hold FF -5.8 ps; skew 97.9 ps),48bad3a,14.2,0,1.2,0,0,,56496,,,ninth_pass.rst
top-route-9b,2026-12-26 00:10,cca_top,second sign-off of the ninth pass's layout with its views committed (signoff OPEN on mutants; 29 checks pass),b4f7824,14.2,0,1.2,0,0,,56496,,,ninth_pass.rst
top-slack-derate-t,2026-12-26 00:52,cca_top,trial: ninth pass's layout timed by sign-off (--only slack) with an early derate of 0.87 on the partition's arcs in the top's SDCs (hold FF -13.7 ps on the flat-failing path; 308 endpoints; SS passes),2a11af5,14.2,,-13.7,,,,,,,ninth_pass.rst
ci-16,2026-12-26 01:09,cca_radio,placement,2a11af5,,,,,,,,,,ninth_pass.rst
ci-17,2026-12-26 01:40,cca_radio,placement,aa31d7e,,,,,,,,,,ninth_pass.rst
radio-early-9,2026-12-26 02:16,cca_radio,scripts/early_ratio.sh on the ninth pass's signed-off partition: least early/late arrival ratio at the outputs 0.9275 FF (scan_out[3]) 0.9247 TT (scan_out[3]) 0.9185 SS (hist_wdata[55]); EARLY_RATIO PASS against 0.88/0.87/0.87; the bad case tests/cases/early_ratio_high_derate (0.93 at FF) gives EARLY_RATIO FAIL,e907aa4,,,,,,,,,,tenth_pass.rst
top-slack-derate-10t,2026-12-26 02:12,cca_top,trial: ninth pass's layout timed by sign-off (--only slack) with the per-corner early derate of e907aa4 (hold FF -11.8 ps on det_corr_im[19] with 247 endpoints; TT -8.1 ps with 54; SS passes; setup +14.2),e907aa4,14.2,,-11.8,,,,,,,tenth_pass.rst
top-sdc-derate-10t,2026-12-26 02:25,cca_top,trial: ninth pass's layout with the SDCs of e907aa4 (--only sdc constrained exceptions corners levels clocks: all pass),e907aa4,,,,,,,,,,tenth_pass.rst
top-early-9,2026-12-26 02:40,cca_top,flat sta of the ninth pass's layout in mode F with the derates set to 1: least early/late arrival ratio at the block's outputs 0.9447 FF (mac_valid0) and 0.9398 SS (mac_valid1) over 298 functional ports; scan_out[7] 0.8818 FF and 0.9197 SS,48bad3a,,,,,,,,,,tenth_pass.rst
top-eco-10a,2026-12-26 03:30,cca_top,make signoff on a clean clone of e907aa4: partition signoff PASS; the top's first ECO session (SS in F) stopped with RSZ-3006 on net2888 in front of the dont_touch cfg_shift_delay chain (1 h 04 min 51 s),e907aa4,,,,,,,,,,tenth_pass.rst
radio-route-10,2026-12-26 03:05,cca_radio,make signoff; layout identical to the seventh to ninth passes (signoff PASS; early_ratio PASS),e907aa4,103.3,0,6.7,0,0,9285,58810,59.3,,tenth_pass.rst
top-route-10,2026-12-26 06:15,cca_top,make signoff resumed from the top's tree stage on 31813a1 (router 0 in 33 iterations; signoff FAIL on rebuilt views alone; flat timing PASS: hold FF +2.9 ps shift / +8.6 ps F and E; skew 85.8 ps),31813a1,19.2,0,2.8,0,0,,56496,,,tenth_pass.rst
top-route-10b,2026-12-26 06:41,cca_top,second sign-off of the tenth pass's layout with its views committed (signoff OPEN on mutants; 29 checks pass),b93607a,19.2,0,2.8,0,0,,56496,,,tenth_pass.rst
radio-release-10,2026-12-26 06:58,cca_radio,signoff run --release on the tenth pass's partition layout (SIGNOFF PASS; 29 checks),b93607a,103.3,0,6.7,0,0,9285,58810,59.3,,tenth_pass.rst
ci-18,2026-12-26 07:03,cca_radio,placement (.ci/run failed: the top's early run stopped on the SDC's no-corner error for sign-off's unbuilt stand-in view),937a9d1,,,,,,,,,,tenth_pass.rst
top-sdc-7fa,2026-12-26 07:19,cca_top,tenth pass's layout with the SDCs of 7fa1494 (--only slack sdc constrained exceptions rebuilt: all pass; the same slacks),7fa1494,19.2,,2.8,,,,,,,tenth_pass.rst
ci-19,2026-12-26 07:25,cca_radio,placement,7fa1494,,,,,,,,,,tenth_pass.rst
views-order-a,2026-12-26 12:18,cca_top,hand-off views of the tenth pass's databases with sorted models (build A),860a720,,,,,,,,,,views_order.rst
views-order-b,2026-12-26 12:24,cca_top,hand-off views of the tenth pass's databases with sorted models (build B: LEF Liberty SDC equal to build A),860a720,,,,,,,,,,views_order.rst
views-rebuilt-19,2026-12-26 12:32,cca_top,signoff --only rebuilt on build B at both levels: 13 of 13 each,860a720,,,,,,,,,,views_order.rst
bench-step1-19,2026-12-26 12:37,cca_top,RTL: cca_tb alone with the port-level cases (signoff --only coverage mutants: lines 100% branches 100% all 25 of 30 control 17 of 20),uncommitted,,,,,,,,,,
bench-alone-3,2026-12-26 13:37,cca_top,RTL: cca_tb alone with exact checks (signoff --only coverage mutants: lines 100% branches 100% all 25 of 30 control 17 of 20),uncommitted,,,,,,,,,,
top-bench-19,2026-12-26 13:51,cca_top,RTL: signoff --only lock design bench coverage mutants: all pass but mutants 25 of 30 (open) and control 17 of 20; runs 35.9 s,822534a,,,,,,,,,,
gatesim-19,2026-12-26 14:01,cca_top,tenth pass's synthesized and final netlists with the bench of 822534a (signoff --only gatesim: 24 of 24 pass),822534a,,,,,,,,,,
ci-20,2026-12-26 14:05,cca_radio,placement (.ci/run on a clean clone with an empty HOME: pass in 17 min 41 s),94954a3,,,,,,,,,,
radio-route-11,2026-12-26 13:51,cca_radio,make signoff in a clean clone; layout identical to the seventh to tenth passes (signoff PASS 29 checks),f94761e,103.3,0,6.7,0,0,9285,58810,59.3,,eleventh_pass.rst
top-route-11,2026-12-26 16:18,cca_top,make signoff in a clean clone unattended; layout identical to the tenth pass (router 0; signoff OPEN on mutants with 30 checks passing and rebuilt 13 of 13; flat timing PASS),f94761e,19.2,0,2.8,0,0,,56496,,,eleventh_pass.rst
radio-release-11,2026-12-26 17:06,cca_radio,signoff --release on the eleventh pass's layout from a clone of 9eb11c1: SIGNOFF PASS 29 checks,9eb11c1,103.3,0,6.7,0,0,9285,58810,59.3,,eleventh_pass.rst
top-release-11,2026-12-26 17:17,cca_top,signoff --release on the eleventh pass's layout with cca_tb of 9eb11c1: SIGNOFF FAIL on mutants alone (25 of 30; 30 checks pass),9eb11c1,19.2,0,2.8,0,0,,56496,,,eleventh_pass.rst
ci-21,2026-12-26 17:19,cca_radio,placement (.ci/run on a clean clone with an empty HOME: pass in 18 min 46 s),3cb0909,,,,,,,,,,
ci-22,2026-12-26 18:20,cca_radio,placement (.ci/run on a clean clone with an empty HOME: pass in 19 min 50 s),540299f,,,,,,,,,,release_1_0.rst
radio-route-12,2026-12-26 18:47,cca_radio,release run: make signoff --record in a clean clone unattended; layout identical to the seventh to eleventh passes (signoff PASS 28 checks; record written and equal),540299f,103.3,0,6.7,0,0,9285,58810,59.3,,release_1_0.rst
top-route-12,2026-12-26 21:00,cca_top,release run: make signoff --record in a clean clone unattended (3 h 28 min; exit 0); layout identical to the tenth and eleventh passes (router 0; signoff OPEN on mutants with 29 checks passing and rebuilt 13 of 13; flat timing and every own check PASS),540299f,19.2,0,2.8,0,0,,56496,,,release_1_0.rst
radio-release-12,2026-12-26 21:22,cca_radio,signoff --release on the release run's layout: SIGNOFF PASS 29 checks,540299f,103.3,0,6.7,0,0,9285,58810,59.3,,release_1_0.rst
top-release-12,2026-12-26 21:34,cca_top,signoff --release on the release run's layout: SIGNOFF FAIL on mutants alone (25 of 30; 30 checks pass),540299f,19.2,0,2.8,0,0,,56496,,,release_1_0.rst
ci-23,2026-12-26 22:00,cca_radio,placement (.ci/run on a clean clone with an empty HOME: pass in 16 min 44 s),93ec969,,,,,,,,,,release_1_0.rst
top-bench-23-base,2026-12-27 02:32,cca_top,RTL: signoff --only lock design bench of 6c0203f on a machine busy with other runs: pass; simulation 44.4 s and 41.4 s in two runs (01:51 and 02:32),6c0203f,,,,,,,,,,
top-bench-23,2026-12-27 02:31,cca_top,RTL: signoff --only lock design bench coverage mutants with the join rule in the model and both join cases compared: bench pass (39.7 s simulation; 46.4 s in the mutants run at 02:19 on a busy machine); lines and branches 100%; mutants 25 of 30 (open) and control 17 of 20 unchanged,uncommitted,,,,,,,,,,
model-check-23a,2026-12-27 03:30,both,hand-off models (write_timing_model tables; early tables moved by the measured early-late difference) against netlist and SPEF in the chip context: FAIL; partition within 3.9 ps in F and E and 27.4 ps in shift; top F and E 10.6 ps (mac_busy3[3] at FF); top shift 96.6 ps (scan_out[9]),uncommitted,,,,,,,,,,
model-check-23b,2026-12-27 04:19,both,hand-off models with every clock-to-output table measured over a set_load sweep: FAIL and worse (partition 29.6 ps; top F 26.5 ps; top shift 109.6 ps); OpenSTA kept each port net's reduced parasitics through set_load,uncommitted,,,,,,,,,,
views-23,2026-12-27 05:11,both,make views VIEW_JOBS=4 on release 1.0's databases with the SPEF read again at each load of the sweep: 36 models (late and early); 45 min,uncommitted,,,,,,,,,,
model-check-23,2026-12-27 05:21,both,make model-check on views-23: FAIL on the top only; partition within 1.4 ps everywhere; top F and E within 5 ps but 2 hold checks at FF (+5.1 ps rx_data2[29] and [30]); top shift 16 checks at SS up to +51.3 ps (scan_in[15] setup) and 15 at FF (+37.2 ps); 24 sta sessions in 14 min,uncommitted,,,,,,,,,,
model-check-cut-23,2026-12-27 05:25,cca_radio,tests/cases/model_check_cut_arc/cut_arc.sh on views-23 (det_valid tables of cca_radio_F_slow.lib cut by 10%): MODEL_CHECK FAIL with det_valid late +36.1 ps as the only optimistic check,uncommitted,,,,,,,,,,
rb-radio-23,2026-12-27 05:28,cca_radio,signoff --only rebuilt on views-23 and the committed views (early models included): PASS 22 of 22,4f7929d,,,,,,,,,,
rb-top-23,2026-12-27 05:28,cca_top,signoff --only rebuilt on views-23 and the committed views (early models included): PASS 22 of 22,4f7929d,,,,,,,,,,
ci-24,2026-12-27 05:51,both,.ci/run on a clean clone of 4f7929d with an empty HOME and a views build beside it: pass in 22 min 44 s; top bench 50.0 s of simulation,4f7929d,,,,,,,,,,
views-23b,2026-12-27 06:06,both,make views VIEW_JOBS=4 into a second folder on release 1.0's databases (beside CI ci-24): all 44 LEF/Liberty/SDC files equal the committed views byte for byte; 33 min 52 s,d19c502,,,,,,,,,,
ci-25,2026-12-27 06:31,both,.ci/run on a clean clone of 982a87f with an empty HOME: pass in 24 min 10 s; bench checks 52 s (partition) and 57 s (top; 55.6 s of simulation) against 33 s and 36 s in ci-22,982a87f,,,,,,,,,,
spef-reread-26,2026-12-27 07:05,cca_top,sta on the hand-off netlist at SS with the top's SPEF and the partition's under each u_radioN (90 s): 6236 unannotated drivers (outputs that drive nothing and tie cells) and 0 partly annotated; the top's SPEF read again alone (20 s) left 1518 drivers partly annotated,4332c2c,,,,,,,,,,
views-26a,2026-12-27 09:16,cca_top,make views VIEW_JOBS=4 VIEW_CORES=1 on release 1.0's databases with the top's models written in sta on the hand-off netlist and the partition's SPEF under each instance (all five files read again at each load): 18 top models in 1 h 29 min beside a release run; the partition's rebuilt E fast models equal the committed ones byte for byte,uncommitted,,,,,,,,,,
model-check-26,2026-12-27 09:46,both,make model-check on views-26a: PASS; top within +0.3 ps optimism in shift and +0.0 ps in F and E (worst pessimism -11.1 ps mac_event1[27] E SS); partition within 1.4 ps; 24 sta sessions in 17 min 33 s beside a release run,uncommitted,,,,,,,,,,
rb-top-26,2026-12-27 09:50,cca_top,signoff --only rebuilt on views-26a and the views committed from it: PASS 22 of 22,uncommitted,,,,,,,,,,
model-check-noread-26,2026-12-27 07:29,cca_top,trial: the top's shift SS model written in sta on the hand-off netlist with the partition's SPEF but the SPEF not read again at each load; make model-check on it (shift SS): FAIL with 224 optimistic outputs up to +38.7 ps (mac_busy3[12]) while every scan input equals the netlist (scan_in[15] setup 5166.6 ps both),uncommitted,,,,,,,,,,
views-onepass-26,2026-12-27 07:44,cca_top,trial: the top's F FF model on the hand-off netlist with the AXI4-Lite outputs measured in one pass with the others and the cfg_clk model clock defined: cfg_clk_out fall arrival 1447.6 ps against 554.6 ps in two passes; every other arrival the same,uncommitted,,,,,,,,,,
ratio-26,2026-12-27 09:50,both,scripts/model_ratio.py on views/: least early/late clock-to-output ratio partition 0.916 SS and 0.926 FF and top 0.923 SS and 0.933 FF (scan_out[3]); release 1.1's top models 0.924 and 0.933,uncommitted,,,,,,,,,,
radio-route-13,2026-12-27 07:48,cca_radio,release run of 1.1 (4332c2c): make signoff --record in a clean clone unattended; netlist and DEF equal release 1.0's byte for byte (signoff PASS 28 checks; record written and equal),4332c2c,103.3,0,6.7,0,0,9285,58810,59.3,,release_1_1.rst
top-route-13,2026-12-27 12:30,cca_top,release run of 1.1 (4332c2c): netlist and DEF equal release 1.0's byte for byte (detailed route 1 h 44 min to 0 violations; signoff OPEN on mutants with 29 checks passing and rebuilt 22 of 22; 44 built views equal views/; flat timing PASS; model-check FAIL as listed at 4332c2c),4332c2c,19.2,0,2.8,0,0,,56496,,,release_1_1.rst
radio-release-13,2026-12-27 11:42,cca_radio,signoff --release on release 1.1's run layout: SIGNOFF PASS 29 checks (24 min 22 s),4332c2c,103.3,0,6.7,0,0,9285,58810,59.3,,release_1_1.rst
top-release-13,2026-12-27 12:44,cca_top,signoff --release on release 1.1's run layout: SIGNOFF FAIL on mutants alone (25 of 30; 30 checks pass; 57 min 8 s),4332c2c,19.2,0,2.8,0,0,,56496,,,release_1_1.rst
ci-26,2026-12-27 12:50,both,.ci/run on a clean clone of f63b58f with an empty HOME beside release 1.1's release bars: pass in 43 min 52 s; bench runs 48 s (partition) and 57 s (top),f63b58f,,,,,,,,,,
top-bench-30,2026-12-27 22:40,cca_top,signoff --only lock design bench coverage mutants on the mended RTL with the floor and dispatch tests: coverage 100%; mutants 25 of 30 (open) and 17 of 20 control,e010db3,,,,,,,,,,twelfth_pass.rst
ci-30,2026-12-27 23:18,both,.ci/run on a clean clone of b67d3ce with an empty HOME beside the twelfth pass's layout: pass in 35 min 20 s,b67d3ce,,,,,,,,,,
radio-route-30,2026-12-28 00:21,cca_radio,twelfth pass: the mended RTL laid out (detailed route 34 min to 0 in 7 iterations); signoff --record PASS 28 checks (record written),e010db3,91.6,0,3.7,0,0,9302,,59.4,,twelfth_pass.rst
top-route-30,2026-12-28 03:35,cca_top,twelfth pass: the mended RTL laid out (detailed route 1 h 44 min to 0 in 13 iterations; threshold ECO after the port-slew fix); signoff --record: every check that ended passed but rebuilt (views not built) and crossings (stat_lost[12]; 12 of 12 after listing it); mutants open 25 of 30; DRC and RTL checks unfinished,bcfee54,12.7,0,2.9,0,,,,,,twelfth_pass.rst
radio-release-31,2026-12-28 05:20,cca_radio,signoff --release on the twelfth pass's partition layout beside the top's views: SIGNOFF PASS 29 checks (record within 2%; mutants 26 of 30 and 18 of 20 in this draw),122e021,91.6,0,3.7,0,0,9302,58966,59.4,,twelfth_pass.rst
phase-routed-31,2026-12-28 05:00,both,make phase-routed on the twelfth pass's final netlists: PASS (5741 core_clk edges; shortest phase 446 ps),122e021,,,,,,,,,,twelfth_pass.rst
ci-31,2026-12-28 06:13,both,.ci/run on a clean clone of 122e021 with an empty HOME beside the views and sign-off runs: pass in 37 min 55 s,122e021,,,,,,,,,,twelfth_pass.rst
views-31,2026-12-28 06:15,cca_top,make views VIEW_JOBS=4 on the twelfth pass's top: 21 Liberty and SDC files written again (LEF unchanged); each SDC checked in sta against the database's slacks,122e021,,,,,,,,,,twelfth_pass.rst
flat-31,2026-12-28 05:55,both,scripts/flat_timing.sh on the twelfth pass's layouts as sign-off exported them with the new hand-off SDCs: PASS (setup +12.7 ps; hold FF +4.8 ps shift / +9.0 ps F and E; core_clk skew 89.6 ps with the SRAM clock pins; insertion 575.5 ps),122e021,12.7,0,4.8,,,,,,,twelfth_pass.rst
switch-31,2026-12-28 06:10,both,make switch-netlist (zero delays and RTL) on the twelfth pass's layouts: PASS (21 switches; worst completion 31.2 ns; no sample lost or repeated),122e021,,,,,,,,,,twelfth_pass.rst
model-check-31,2026-12-28 06:42,both,make model-check on views-31 and the partition's views: PASS; top within +0.3 ps optimism (shift) and +0.1 ps (F and E); partition within +0.4 ps; 24 sta sessions in 25 min,122e021,,,,,,,,,,twelfth_pass.rst
top-route-31,2026-12-28 07:35,cca_top,signoff --record on the twelfth pass's top with views-31 in the checkout: SIGNOFF OPEN on mutants alone (29 checks pass; rebuilt 22 of 22; DRC clean; record written),122e021,12.7,0,2.9,0,0,9058,56446,,,twelfth_pass.rst
top-release-31,2026-12-28 07:46,cca_top,"signoff --release on the twelfth pass's top beside top-route-31, from 06:58: no verdict; the machine shut down while its DRC check ran (36 of 215 windows), and the build was lost with it",122e021,,,,,,,,,,twelfth_pass.rst
radio-mut-33,2026-12-28 08:11,cca_radio,"signoff --only lock,design,bench,coverage,mutants on 052d0ec on a new machine: PASS; mutants 28 of 30 and 18 of 20, 26 of 30 and 18 of 20 by cca_tb alone; survivors 6, 28, 91, 97",052d0ec,,,,,,,,,,twelfth_pass.rst
ci-33,2026-12-28 08:29,both,.ci/run on a clean clone of 052d0ec with an empty HOME: pass in 22 min 42 s,052d0ec,,,,,,,,,,twelfth_pass.rst
radio-bench-33,2026-12-28 08:33,cca_radio,"signoff --only lock,design,bench,coverage,mutants with the puncture case: PASS; mutants 28 of 30 and 19 of 20, 26 of 30 and 19 of 20 by cca_tb alone (97 caught); coverage 100%",517567a,,,,,,,,,,twelfth_pass.rst
top-bench-33,2026-12-28 08:45,cca_top,"signoff --only lock,design,bench,coverage,mutants with the puncture case: mutants open at 25 of 30 and 17 of 20, the same survivors; coverage 100%; bench 64.1 s",517567a,,,,,,,,,,twelfth_pass.rst
ci-33b,2026-12-28 09:18,both,.ci/run on a clean clone of a3a7004 with an empty HOME: pass in 26 min 5 s,a3a7004,,,,,,,,,,twelfth_pass.rst
radio-low-33,2026-12-28 09:26,cca_radio,"signoff --only lock,design,bench,coverage,mutants with the low_levels case: PASS; mutants 30 of 30 and 19 of 20, 26 of 30 and 19 of 20 by cca_tb alone (6 and 28 caught by cca_radio_tb); coverage 100%",b3c5ec5,,,,,,,,,,twelfth_pass.rst
square-carry-33,2026-12-28 09:33,cca_top,make square-carry: PASS; top mutant 2 (level 3 bit 11) changes none of the 2048 squares of re_high; the level-2 bad input changes 22,b3c5ec5,,,,,,,,,,twelfth_pass.rst
ci-33c,2026-12-28 10:02,both,.ci/run on a clean clone of f66056d with an empty HOME: pass in 22 min 44 s,f66056d,,,,,,,,,,twelfth_pass.rst
doc-review-34,2026-12-28 17:30,both,"documents read against the RTL of 4016dc8, with short scratch simulations of single modules (not kept): 13 false sentences corrected in the plan, interface, engine document and integration guide; two are design weaknesses, listed in the README; no RTL change",4016dc8,,,,,,,,,,doc_review_34.rst
sweeps-34,2026-12-28 17:55,both,"python3 model/sweeps.py all (new): the statistical figures of verification.rst from the model, 15 s, the same output twice; the margins table, the engine model at 8 and 10 dB (4 of 360 not confirmed, where the text said all) and the burst-end counts corrected",4016dc8,,,,,,,,,,sweeps_34.txt
ratio-34,2026-12-28 17:58,both,"scripts/model_ratio.py on the committed views/ (the twelfth pass's, views-31): least early/late clock-to-output ratio partition 0.925 SS and 0.931 FF, top 0.931 SS and 0.936 FF in F and E (scan_out[3]), 0.944 in shift (mac_valid1)",e7f1e66,,,,,,,,,,
ci-34,2026-12-28 18:34,both,".ci/run on a clean clone of 2d85073 with an empty HOME, beside the release run rel34: pass in 29 min 58 s",2d85073,,,,,,,,,,
radio-release-34,2026-12-28 17:25,cca_radio,"release run of 4016dc8 (make signoff SIGNOFF_ARGS=--release in a clean clone, rel34): the twelfth pass laid out again (detailed route 18 min to 0 in 7 iterations); signoff --release SIGNOFF PASS 29 checks, record within 2%; mutants 26 of 30 and 19 of 20 by cca_tb",4016dc8,91.6,0,3.7,0,0,9302,58966,59.4,,release_run_34.rst
scan-shift-34,2026-12-28 19:32,both,"make scan-shift in the release run of 4016dc8: PASS, 4 chains in the partition and 20 at the top, 3,178 shifts; longest chain 2,922 flops",4016dc8,,,,,,,,,,release_run_34.rst
top-early-34,2026-12-28 19:25,cca_top,"signoff --release by hand beside make views in the release run, to get the top's verdicts early: stopped; the kernel killed its routing check's OpenROAD (13 GB) for memory, and no verdict was taken from it",4016dc8,,,,,,,,,,release_run_34.rst
top-release-34,2026-12-28 20:26,cca_top,"release run of 4016dc8: the top laid out again (detailed route 55 min to 0 in 13 iterations, peak 28.4 GB); all 44 views built equal views/; signoff --release SIGNOFF FAIL on mutants alone (25 of 30; 30 checks pass; rebuilt 22 of 22; DRC clean in 1,382 s; record within 2%)",4016dc8,12.7,0,2.9,0,0,9058,56446,,,release_run_34.rst
own-34,2026-12-28 19:27,both,"check-layout, four-state, phase-rtl, phase-routed and early-ratio in the release run of 4016dc8: all PASS (early derate least ratio 0.9301 at FF)",4016dc8,,,,,,,,,,release_run_34.rst
flat-34,2026-12-28 20:38,both,"make flat-timing in the release run of 4016dc8: PASS (setup +12.7 ps; hold at FF +9.0 ps F and E, +4.8 ps shift; core_clk skew 89.6 ps, insertion 575.5 ps)",4016dc8,12.7,0,4.8,,,,,,,release_run_34.rst
model-check-34,2026-12-28 20:40,both,"make model-check in the release run of 4016dc8 on its built views: PASS; no model over 5 ps optimistic, worst +0.4 ps (partition shift), worst pessimism 10.8 ps (mac_event1[4], E at SS)",4016dc8,,,,,,,,,,release_run_34.rst
switch-34,2026-12-28 20:50,both,"make switch-netlist in the release run of 4016dc8 (zero delays and RTL): PASS; 21 switches, worst completion 31.2 ns, no sample lost or repeated, shortest core_clk phase 446 ps",4016dc8,,,,,,,,,,release_run_34.rst
ci-34b,2026-12-28 21:10,both,".ci/run on a clean clone of b620d81 with an empty HOME: pass in 22 min 9 s",b620d81,,,,,,,,,,
