name,figure,value
rxcm_ingress,bench_hdr_cycles_per_tlp,1
rxcm_ingress,bench_header_latency_cycles,20
rxcm_ingress,bench_wr256_cycles_per_tlp,9
rxcm_ingress,cell_area_um2,2107.41
rxcm_ingress,core_area_um2,5206.81
rxcm_ingress,die_area_um2,5832
rxcm_ingress,excepted_endpoints,0
rxcm_ingress,exceptions,4
rxcm_ingress,hold_slack_ns,0.009844
rxcm_ingress,period_ns,0.8888
rxcm_ingress,power_mw,46.3699
rxcm_ingress,setup_slack_ns,0.102627
rxcm_ingress,synth_cells,11171
rxcm_ingress,timed_endpoints,11290
rxcm_ingress,wire_length_um,90716.5
