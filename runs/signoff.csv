name,figure,value
cca_radio,bench_busy_latency_ns,2008
cca_radio,bench_decode_cycles,323
cca_radio,bench_lost_samples,0
cca_radio,bench_sample_rate_msps,640
cca_radio,cell_area_um2,9302.46
cca_radio,core_area_um2,15762.1
cca_radio,die_area_um2,16310
cca_radio,excepted_endpoints,346
cca_radio,exceptions,20
cca_radio,hold_slack_ns,0.003706
cca_radio,max_delays_ns,12.679
cca_radio,period_ns,0.893
cca_radio,power_mw,32.4602
cca_radio,setup_slack_ns,0.091575
cca_radio,synth_cells,58966
cca_radio,timed_endpoints,57954
cca_radio,wire_length_um,216798
cca_top,bench_busy_latency_ns,2008
cca_top,bench_decode_cycles,323
cca_top,bench_lost_samples,0
cca_top,bench_sample_rate_msps,640
cca_top,cell_area_um2,9057.88
cca_top,core_area_um2,100772
cca_top,die_area_um2,102297
cca_top,excepted_endpoints,640
cca_top,exceptions,25
cca_top,hold_slack_ns,0.002865
cca_top,max_delays_ns,12.679
cca_top,multicycles,1
cca_top,period_ns,0.893
cca_top,power_mw,214.787
cca_top,setup_slack_ns,0.012671
cca_top,synth_cells,56446
cca_top,timed_endpoints,56975
cca_top,wire_length_um,499329
