name,figure,value
hsdsch_harq,bench_drain_cycles,2476
hsdsch_harq,bench_first_triple_cycles,8
hsdsch_harq,bench_lanes,3
hsdsch_harq,cell_area_um2,735530
hsdsch_harq,core_area_um2,9.68253e+06
hsdsch_harq,die_area_um2,9.81563e+06
hsdsch_harq,drain_excess_cycles,-90.6667
hsdsch_harq,excepted_endpoints,1565
hsdsch_harq,exceptions,16
hsdsch_harq,hold_slack_ns,0.099372
hsdsch_harq,max_delays_ns,37.666
hsdsch_harq,period_ns,13.333
hsdsch_harq,power_mw,83.3131
hsdsch_harq,setup_slack_ns,1.15813
hsdsch_harq,synth_cells,66404
hsdsch_harq,timed_endpoints,45651
hsdsch_harq,wire_length_um,4.84925e+06
hsdsch_harq_clock_eco,bench_drain_cycles,2476
hsdsch_harq_clock_eco,bench_first_triple_cycles,8
hsdsch_harq_clock_eco,bench_lanes,3
hsdsch_harq_clock_eco,cell_area_um2,735580
hsdsch_harq_clock_eco,core_area_um2,9.68253e+06
hsdsch_harq_clock_eco,die_area_um2,9.81563e+06
hsdsch_harq_clock_eco,drain_excess_cycles,-90.6667
hsdsch_harq_clock_eco,excepted_endpoints,1565
hsdsch_harq_clock_eco,exceptions,16
hsdsch_harq_clock_eco,hold_slack_ns,0.086363
hsdsch_harq_clock_eco,max_delays_ns,37.666
hsdsch_harq_clock_eco,period_ns,13.333
hsdsch_harq_clock_eco,power_mw,83.3216
hsdsch_harq_clock_eco,setup_slack_ns,1.20626
hsdsch_harq_clock_eco,synth_cells,66404
hsdsch_harq_clock_eco,timed_endpoints,45651
hsdsch_harq_clock_eco,wire_length_um,4.84932e+06
hsdsch_harq_eco,bench_drain_cycles,2477
hsdsch_harq_eco,bench_first_triple_cycles,9
hsdsch_harq_eco,bench_lanes,3
hsdsch_harq_eco,cell_area_um2,735280
hsdsch_harq_eco,core_area_um2,9.68253e+06
hsdsch_harq_eco,die_area_um2,9.81563e+06
hsdsch_harq_eco,drain_excess_cycles,-89.6667
hsdsch_harq_eco,excepted_endpoints,1539
hsdsch_harq_eco,exceptions,16
hsdsch_harq_eco,hold_slack_ns,0.063603
hsdsch_harq_eco,max_delays_ns,37.666
hsdsch_harq_eco,period_ns,13.333
hsdsch_harq_eco,power_mw,82.599
hsdsch_harq_eco,setup_slack_ns,1.16387
hsdsch_harq_eco,synth_cells,67087
hsdsch_harq_eco,timed_endpoints,45533
hsdsch_harq_eco,wire_length_um,4.81868e+06
