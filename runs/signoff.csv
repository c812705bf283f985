name,figure,value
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
