name,figure,value
cva,bench_cycles,147863
cva,bench_head_cycles,36870
cva,bench_lanes,16
cva,cell_area_um2,10421.6
cva,core_area_um2,46773.1
cva,die_area_um2,48776.5
cva,excepted_endpoints,6092
cva,exceptions,17
cva,head_cycles_at_32_lanes,20486
cva,hold_slack_ns,0.006993
cva,max_delays_ns,13.75
cva,period_ns,1.25
cva,power_mw,99.6727
cva,setup_slack_ns,0.054354
cva,synth_cells,54693
cva,timed_endpoints,51338
cva,wire_length_um,487870
cva32,bench_cycles,82343
cva32,bench_head_cycles,20486
cva32,bench_lanes,32
cva32,cell_area_um2,12282.2
cva32,core_area_um2,49723.6
cva32,die_area_um2,51790.5
cva32,excepted_endpoints,3278
cva32,exceptions,17
cva32,hold_slack_ns,0.005769
cva32,max_delays_ns,13.75
cva32,period_ns,1.25
cva32,power_mw,104.923
cva32,setup_slack_ns,0.064202
cva32,synth_cells,62301
cva32,timed_endpoints,57918
cva32,wire_length_um,546211
cva_eco,bench_cycles,147863
cva_eco,bench_head_cycles,36870
cva_eco,bench_lanes,16
cva_eco,cell_area_um2,10442.8
cva_eco,core_area_um2,46773.1
cva_eco,die_area_um2,48776.5
cva_eco,excepted_endpoints,6098
cva_eco,exceptions,17
cva_eco,head_cycles_at_32_lanes,20486
cva_eco,hold_slack_ns,0.004861
cva_eco,max_delays_ns,13.75
cva_eco,period_ns,1.25
cva_eco,power_mw,99.7605
cva_eco,setup_slack_ns,0.064007
cva_eco,synth_cells,54639
cva_eco,timed_endpoints,51343
cva_eco,wire_length_um,493263
cva_rel2,bench_cycles,147863
cva_rel2,bench_head_cycles,36870
cva_rel2,bench_lanes,16
cva_rel2,cell_area_um2,10569.5
cva_rel2,core_area_um2,46773.1
cva_rel2,die_area_um2,48776.5
cva_rel2,excepted_endpoints,6096
cva_rel2,exceptions,17
cva_rel2,head_cycles_at_32_lanes,20486
cva_rel2,hold_slack_ns,0.00427
cva_rel2,max_delays_ns,13.75
cva_rel2,period_ns,1.25
cva_rel2,power_mw,99.6533
cva_rel2,setup_slack_ns,0.023344
cva_rel2,synth_cells,54639
cva_rel2,timed_endpoints,51342
cva_rel2,wire_length_um,492590
cva_rel201,bench_cycles,147863
cva_rel201,bench_head_cycles,36870
cva_rel201,bench_lanes,16
cva_rel201,cell_area_um2,10569.5
cva_rel201,core_area_um2,46773.1
cva_rel201,die_area_um2,48776.5
cva_rel201,excepted_endpoints,6100
cva_rel201,exceptions,17
cva_rel201,head_cycles_at_32_lanes,20486
cva_rel201,hold_slack_ns,0.00427
cva_rel201,max_delays_ns,13.75
cva_rel201,period_ns,1.25
cva_rel201,power_mw,99.6548
cva_rel201,setup_slack_ns,0.025603
cva_rel201,synth_cells,54521
cva_rel201,timed_endpoints,51346
cva_rel201,wire_length_um,493045
cva_rel203,bench_cycles,147863
cva_rel203,bench_head_cycles,36870
cva_rel203,bench_lanes,16
cva_rel203,cell_area_um2,10560.2
cva_rel203,core_area_um2,46773.1
cva_rel203,die_area_um2,48776.5
cva_rel203,excepted_endpoints,3278
cva_rel203,exceptions,17
cva_rel203,head_cycles_at_32_lanes,20486
cva_rel203,hold_slack_ns,0.006552
cva_rel203,max_delays_ns,13.75
cva_rel203,period_ns,1.25
cva_rel203,power_mw,100.128
cva_rel203,setup_slack_ns,0.068741
cva_rel203,synth_cells,54682
cva_rel203,timed_endpoints,51226
cva_rel203,wire_length_um,489694
cva_rel3,bench_cycles,147863
cva_rel3,bench_head_cycles,36870
cva_rel3,bench_lanes,16
cva_rel3,cell_area_um2,10649.8
cva_rel3,core_area_um2,46773.1
cva_rel3,die_area_um2,48776.5
cva_rel3,excepted_endpoints,6100
cva_rel3,exceptions,17
cva_rel3,head_cycles_at_32_lanes,20486
cva_rel3,hold_slack_ns,0.008835
cva_rel3,max_delays_ns,13.333
cva_rel3,period_ns,1.111
cva_rel3,power_mw,106.372
cva_rel3,setup_slack_ns,0.021809
cva_rel3,synth_cells,54960
cva_rel3,timed_endpoints,51346
cva_rel3,wire_length_um,496386
cva_rel301,bench_cycles,147863
cva_rel301,bench_head_cycles,36870
cva_rel301,bench_lanes,16
cva_rel301,cell_area_um2,10594.3
cva_rel301,core_area_um2,46773.1
cva_rel301,die_area_um2,48776.5
cva_rel301,excepted_endpoints,3278
cva_rel301,exceptions,17
cva_rel301,head_cycles_at_32_lanes,20486
cva_rel301,hold_slack_ns,0.006881
cva_rel301,max_delays_ns,13.333
cva_rel301,period_ns,1.111
cva_rel301,power_mw,106.404
cva_rel301,setup_slack_ns,0.053247
cva_rel301,synth_cells,54925
cva_rel301,timed_endpoints,51226
cva_rel301,wire_length_um,502981
