name,figure,value
rxcm_bank,bench_hdr_cycles_per_tlp,1
rxcm_bank,bench_header_latency_cycles,19
rxcm_bank,bench_wr256_cycles_per_tlp,9
rxcm_bank,cell_area_um2,10860.8
rxcm_bank,core_area_um2,24467.3
rxcm_bank,die_area_um2,25433.1
rxcm_bank,excepted_endpoints,0
rxcm_bank,exceptions,4
rxcm_bank,hold_slack_ns,-0.003275
rxcm_bank,period_ns,0.8888
rxcm_bank,power_mw,161.87
rxcm_bank,setup_slack_ns,-0.219583
rxcm_bank,synth_cells,59513
rxcm_bank,timed_endpoints,47452
rxcm_bank,wire_length_um,878347
rxcm_ingress,bench_hdr_cycles_per_tlp,1
rxcm_ingress,bench_header_latency_cycles,19
rxcm_ingress,bench_wr256_cycles_per_tlp,9
rxcm_ingress,cell_area_um2,2748.94
rxcm_ingress,core_area_um2,6556.8
rxcm_ingress,die_area_um2,7218.97
rxcm_ingress,excepted_endpoints,0
rxcm_ingress,exceptions,4
rxcm_ingress,hold_slack_ns,0.008588
rxcm_ingress,period_ns,0.8888
rxcm_ingress,power_mw,48.0449
rxcm_ingress,setup_slack_ns,0.014114
rxcm_ingress,synth_cells,13920
rxcm_ingress,timed_endpoints,16318
rxcm_ingress,wire_length_um,215683
rxcm_top,bench_hdr_cycles_per_tlp,1
rxcm_top,bench_header_latency_cycles,19
rxcm_top,bench_wr256_cycles_per_tlp,9
rxcm_top,cell_area_um2,1911.54
rxcm_top,core_area_um2,115221
rxcm_top,die_area_um2,118597
rxcm_top,excepted_endpoints,306
rxcm_top,exceptions,14
rxcm_top,hold_slack_ns,-0.022532
rxcm_top,max_delays_ns,10.8888
rxcm_top,period_ns,0.8888
rxcm_top,power_mw,702.525
rxcm_top,setup_slack_ns,-0.016741
rxcm_top,synth_cells,10618
rxcm_top,timed_endpoints,14048
rxcm_top,wire_length_um,190396
