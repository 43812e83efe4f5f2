name,figure,value
cva,bench_cycles,147863
cva,bench_head_cycles,36870
cva,bench_lanes,16
cva,cell_area_um2,10333
cva,core_area_um2,46773.1
cva,die_area_um2,48776.5
cva,excepted_endpoints,6140
cva,exceptions,17
cva,head_cycles_at_32_lanes,20486
cva,hold_slack_ns,0.008842
cva,max_delays_ns,13.75
cva,period_ns,1.25
cva,power_mw,99.5824
cva,setup_slack_ns,0.029316
cva,synth_cells,54693
cva,timed_endpoints,51338
cva,wire_length_um,486298
