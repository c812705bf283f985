name,figure,value
rxcm_bank,bench_hdr_cycles_per_tlp,1
rxcm_bank,bench_header_latency_cycles,19
rxcm_bank,bench_wr256_cycles_per_tlp,9
rxcm_bank,cell_area_um2,9949.26
rxcm_bank,core_area_um2,23211.1
rxcm_bank,die_area_um2,24151.5
rxcm_bank,excepted_endpoints,0
rxcm_bank,exceptions,4
rxcm_bank,hold_slack_ns,-0.111167
rxcm_bank,period_ns,0.8888
rxcm_bank,power_mw,160.207
rxcm_bank,setup_slack_ns,-0.500179
rxcm_bank,synth_cells,54448
rxcm_bank,timed_endpoints,45922
rxcm_bank,wire_length_um,929342
rxcm_ingress,bench_hdr_cycles_per_tlp,1
rxcm_ingress,bench_header_latency_cycles,19
rxcm_ingress,bench_wr256_cycles_per_tlp,9
rxcm_ingress,cell_area_um2,2684.03
rxcm_ingress,core_area_um2,6320.49
rxcm_ingress,die_area_um2,6954.66
rxcm_ingress,excepted_endpoints,0
rxcm_ingress,exceptions,4
rxcm_ingress,hold_slack_ns,0.004486
rxcm_ingress,period_ns,0.8888
rxcm_ingress,power_mw,48.0782
rxcm_ingress,setup_slack_ns,-0.026322
rxcm_ingress,synth_cells,12866
rxcm_ingress,timed_endpoints,16308
rxcm_ingress,wire_length_um,230373
