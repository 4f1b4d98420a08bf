name,figure,value
hsdsch_harq,bench_drain_cycles,2477
hsdsch_harq,bench_first_triple_cycles,9
hsdsch_harq,bench_lanes,3
hsdsch_harq,cell_area_um2,685454
hsdsch_harq,core_area_um2,9.20272e+06
hsdsch_harq,die_area_um2,9.33e+06
hsdsch_harq,drain_excess_cycles,-89.6667
hsdsch_harq,excepted_endpoints,1530
hsdsch_harq,exceptions,15
hsdsch_harq,hold_slack_ns,-4.05486
hsdsch_harq,max_delays_ns,13.333
hsdsch_harq,period_ns,13.333
hsdsch_harq,power_mw,81.9625
hsdsch_harq,setup_slack_ns,-2.78851
hsdsch_harq,synth_cells,66645
hsdsch_harq,timed_endpoints,45549
hsdsch_harq,wire_length_um,6.14884e+06
