name,figure,value
bgs,bench_cycles,201708
bgs,bench_msample_per_s,228.1
bgs,cell_area_um2,1.06593e+06
bgs,core_area_um2,5.9868e+06
bgs,die_area_um2,6.06905e+06
bgs,excepted_endpoints,11474
bgs,exceptions,10
bgs,hold_slack_ns,0.028004
bgs,max_delays_ns,10
bgs,period_ns,12.82
bgs,power_mw,139.582
bgs,setup_slack_ns,0.361542
bgs,synth_cells,61818
bgs,timed_endpoints,81207
bgs,wire_length_um,4.98338e+06
bgs_eco,bench_cycles,201708
bgs_eco,bench_msample_per_s,228.1
bgs_eco,cell_area_um2,1.06624e+06
bgs_eco,core_area_um2,5.9868e+06
bgs_eco,die_area_um2,6.06905e+06
bgs_eco,excepted_endpoints,11474
bgs_eco,exceptions,10
bgs_eco,hold_slack_ns,0.028004
bgs_eco,max_delays_ns,10
bgs_eco,period_ns,12.82
bgs_eco,power_mw,139.641
bgs_eco,setup_slack_ns,0.177726
bgs_eco,synth_cells,61818
bgs_eco,timed_endpoints,81207
bgs_eco,wire_length_um,5.0067e+06
