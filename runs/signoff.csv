name,figure,value
iddingsite_ssb,bench_acquire_end_ns,533003
iddingsite_ssb,bench_acquire_start_ns,1697.7
iddingsite_ssb,bench_candidate_cycles,2039.1
iddingsite_ssb,bench_dmrs_cycles,38093
iddingsite_ssb,bench_idle_end_ns,3.78521e+06
iddingsite_ssb,bench_idle_start_ns,3.78404e+06
iddingsite_ssb,bench_sweep_end_ns,828002
iddingsite_ssb,bench_sweep_start_ns,533003
iddingsite_ssb,cell_area_um2,1.56713e+06
iddingsite_ssb,core_area_um2,3.99292e+06
iddingsite_ssb,die_area_um2,4.08181e+06
iddingsite_ssb,excepted_endpoints,24408
iddingsite_ssb,exceptions,13
iddingsite_ssb,hold_slack_ns,0.050409
iddingsite_ssb,max_delays_ns,28.51
iddingsite_ssb,period_ns,8.51
iddingsite_ssb,power_mw,65.8892
iddingsite_ssb,setup_slack_ns,0.148691
iddingsite_ssb,synth_cells,64039
iddingsite_ssb,timed_endpoints,82330
iddingsite_ssb,wire_length_um,4.56057e+06
