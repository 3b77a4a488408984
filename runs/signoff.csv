name,figure,value
hme_slice,bench_mbist_cycles,5146
hme_slice,bench_query_latency,9
hme_slice,bench_stripe_cycles,38928
hme_slice,cell_area_um2,6467.25
hme_slice,core_area_um2,33471
hme_slice,die_area_um2,35070.4
hme_slice,excepted_endpoints,0
hme_slice,exceptions,9
hme_slice,hold_slack_ns,0.008053
hme_slice,period_ns,1
hme_slice,power_mw,61.2172
hme_slice,setup_slack_ns,0.007168
hme_slice,synth_cells,34466
hme_slice,timed_endpoints,47038
hme_slice,wire_length_um,443407
hme_top,bench_mbist_cycles,5146
hme_top,bench_query_latency,9
hme_top,bench_stripe_cycles,38928
hme_top,cell_area_um2,10099.1
hme_top,core_area_um2,176490
hme_top,die_area_um2,180139
hme_top,excepted_endpoints,0
hme_top,exceptions,8
hme_top,hold_slack_ns,0.002296
hme_top,insert_cycles_1080p,1.16784e+06
hme_top,period_ns,1
hme_top,power_mw,307.493
hme_top,setup_slack_ns,-0.080431
hme_top,synth_cells,45844
hme_top,timed_endpoints,66153
hme_top,wire_length_um,731317
