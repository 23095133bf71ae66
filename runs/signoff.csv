name,figure,value
bgs,bench_cycles,201708
bgs,bench_msample_per_s,228.1
bgs,cell_area_um2,1.024e+06
bgs,core_area_um2,6.4101e+06
bgs,die_area_um2,6.49521e+06
bgs,excepted_endpoints,11748
bgs,exceptions,10
bgs,hold_slack_ns,0.124114
bgs,max_delays_ns,10
bgs,period_ns,12.82
bgs,power_mw,139.356
bgs,setup_slack_ns,0.466116
bgs,synth_cells,56063
bgs,timed_endpoints,84427
bgs,wire_length_um,4.81506e+06
bgs_eco,bench_cycles,201708
bgs_eco,bench_msample_per_s,228.1
bgs_eco,cell_area_um2,1.02428e+06
bgs_eco,core_area_um2,6.4101e+06
bgs_eco,die_area_um2,6.49521e+06
bgs_eco,excepted_endpoints,11748
bgs_eco,exceptions,10
bgs_eco,hold_slack_ns,0.124114
bgs_eco,max_delays_ns,10
bgs_eco,period_ns,12.82
bgs_eco,power_mw,139.412
bgs_eco,setup_slack_ns,0.181374
bgs_eco,synth_cells,56063
bgs_eco,timed_endpoints,84427
bgs_eco,wire_length_um,4.83929e+06
