name,figure,value
iddingsite_ssb,bench_acquire_end_ns,533003
iddingsite_ssb,bench_acquire_start_ns,1697.7
iddingsite_ssb,bench_candidate_cycles,2007.8
iddingsite_ssb,bench_idle_end_ns,2.62706e+06
iddingsite_ssb,bench_idle_start_ns,2.62599e+06
iddingsite_ssb,bench_sweep_end_ns,823474
iddingsite_ssb,bench_sweep_start_ns,533003
iddingsite_ssb,cell_area_um2,1.50358e+06
iddingsite_ssb,core_area_um2,3.99292e+06
iddingsite_ssb,die_area_um2,4.08181e+06
iddingsite_ssb,excepted_endpoints,22844
iddingsite_ssb,exceptions,13
iddingsite_ssb,hold_slack_ns,0.050704
iddingsite_ssb,max_delays_ns,28.51
iddingsite_ssb,period_ns,8.51
iddingsite_ssb,power_mw,63.7635
iddingsite_ssb,setup_slack_ns,0.111879
iddingsite_ssb,synth_cells,63244
iddingsite_ssb,timed_endpoints,77744
iddingsite_ssb,wire_length_um,4.35448e+06
