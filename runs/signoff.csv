name,figure,value
falcon_rpl,bench_egress_beats,10000
falcon_rpl,bench_ingress_beats,10000
falcon_rpl,bench_sustained_cycles,10000
falcon_rpl,cell_area_um2,11269
falcon_rpl,core_area_um2,45916.5
falcon_rpl,die_area_um2,47437.5
falcon_rpl,egress_beats_per_cycle,1
falcon_rpl,excepted_endpoints,3556
falcon_rpl,exceptions,11
falcon_rpl,hold_slack_ns,0.001375
falcon_rpl,ingress_beats_per_cycle,1
falcon_rpl,max_delays_ns,26.111
falcon_rpl,period_ns,1.111
falcon_rpl,power_mw,88.025
falcon_rpl,setup_slack_ns,0.008953
falcon_rpl,synth_cells,66541
falcon_rpl,timed_endpoints,65068
falcon_rpl,wire_length_um,752653
