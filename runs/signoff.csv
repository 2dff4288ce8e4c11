name,figure,value
evc_inter,bench_block_cycles,50.5
evc_inter,bench_units8_cycles,17
evc_inter,cell_area_um2,5349.43
evc_inter,core_area_um2,233196
evc_inter,die_area_um2,235304
evc_inter,excepted_endpoints,32
evc_inter,exceptions,6
evc_inter,hold_slack_ns,0.008001
evc_inter,period_ns,1
evc_inter,power_mw,634.609
evc_inter,setup_slack_ns,0.007626
evc_inter,synth_cells,18764
evc_inter,timed_endpoints,34292
evc_inter,wire_length_um,948516
evc_inter_part_enable,bench_block_cycles,50.5
evc_inter_part_enable,bench_part7_cycles,58.1
evc_inter_part_enable,bench_units8_cycles,17
evc_inter_part_enable,cell_area_um2,5445
evc_inter_part_enable,core_area_um2,233196
evc_inter_part_enable,die_area_um2,235304
evc_inter_part_enable,excepted_endpoints,32
evc_inter_part_enable,exceptions,6
evc_inter_part_enable,hold_slack_ns,0.004837
evc_inter_part_enable,period_ns,1
evc_inter_part_enable,power_mw,635.083
evc_inter_part_enable,setup_slack_ns,0.00128
evc_inter_part_enable,synth_cells,18866
evc_inter_part_enable,timed_endpoints,34328
evc_inter_part_enable,wire_length_um,971205
evc_part,bench_block_cycles,399.6
evc_part,cell_area_um2,8184.83
evc_part,core_area_um2,22999.5
evc_part,die_area_um2,23668.8
evc_part,excepted_endpoints,0
evc_part,exceptions,4
evc_part,hold_slack_ns,0.008926
evc_part,period_ns,1
evc_part,power_mw,77.3135
evc_part,setup_slack_ns,0.026799
evc_part,synth_cells,42877
evc_part,timed_endpoints,39102
evc_part,wire_length_um,371685
evc_part_1100,bench_block_cycles,399.6
evc_part_1100,cell_area_um2,8301.14
evc_part_1100,core_area_um2,22999.5
evc_part_1100,die_area_um2,23668.8
evc_part_1100,excepted_endpoints,0
evc_part_1100,exceptions,4
evc_part_1100,hold_slack_ns,0.002173
evc_part_1100,period_ns,0.909
evc_part_1100,power_mw,85.2765
evc_part_1100,setup_slack_ns,0.010442
evc_part_1100,synth_cells,43409
evc_part_1100,timed_endpoints,39538
evc_part_1100,wire_length_um,380094
