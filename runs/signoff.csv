name,figure,value
hsdsch_harq,bench_drain_cycles,2477
hsdsch_harq,bench_first_triple_cycles,9
hsdsch_harq,bench_lanes,3
hsdsch_harq,cell_area_um2,735049
hsdsch_harq,core_area_um2,9.68253e+06
hsdsch_harq,die_area_um2,9.81563e+06
hsdsch_harq,drain_excess_cycles,-89.6667
hsdsch_harq,excepted_endpoints,1539
hsdsch_harq,exceptions,16
hsdsch_harq,hold_slack_ns,0.06363
hsdsch_harq,max_delays_ns,37.666
hsdsch_harq,period_ns,13.333
hsdsch_harq,power_mw,82.5957
hsdsch_harq,setup_slack_ns,1.16385
hsdsch_harq,synth_cells,67044
hsdsch_harq,timed_endpoints,45533
hsdsch_harq,wire_length_um,4.81469e+06
