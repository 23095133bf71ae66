name,figure,value
bgs,bench_cycles,201708
bgs,bench_msample_per_s,228.1
bgs,cell_area_um2,1.066e+06
bgs,core_area_um2,5.9868e+06
bgs,die_area_um2,6.06905e+06
bgs,excepted_endpoints,11474
bgs,exceptions,10
bgs,hold_slack_ns,0.028102
bgs,max_delays_ns,10
bgs,period_ns,12.82
bgs,power_mw,139.582
bgs,setup_slack_ns,0.361537
bgs,synth_cells,61818
bgs,timed_endpoints,81207
bgs,wire_length_um,4.98505e+06
