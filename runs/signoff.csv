name,figure,value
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
