name,figure,value
falcon_rpl,bench_egress_beats,10000
falcon_rpl,bench_ingress_beats,10000
falcon_rpl,bench_sustained_cycles,10000
falcon_rpl,cell_area_um2,12601.5
falcon_rpl,core_area_um2,45916.5
falcon_rpl,die_area_um2,47437.5
falcon_rpl,egress_beats_per_cycle,1
falcon_rpl,excepted_endpoints,4560
falcon_rpl,exceptions,11
falcon_rpl,hold_slack_ns,0.002154
falcon_rpl,ingress_beats_per_cycle,1
falcon_rpl,max_delays_ns,26.111
falcon_rpl,period_ns,1.111
falcon_rpl,power_mw,89.5766
falcon_rpl,setup_slack_ns,0.002548
falcon_rpl,synth_cells,75940
falcon_rpl,timed_endpoints,71114
falcon_rpl,wire_length_um,793405
