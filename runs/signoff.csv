name,figure,value
samburu_rpe,bench_cycles,23559
samburu_rpe,bench_log_words_per_cycle,1
samburu_rpe,bench_port_address_per_cycle,0.916
samburu_rpe,bench_port_words_per_cycle,0.525
samburu_rpe,cell_area_um2,17855.4
samburu_rpe,core_area_um2,87656.7
samburu_rpe,die_area_um2,88960
samburu_rpe,excepted_endpoints,750
samburu_rpe,exceptions,16
samburu_rpe,hold_slack_ns,0.006651
samburu_rpe,max_delays_ns,1.25
samburu_rpe,period_ns,1.25
samburu_rpe,power_mw,99.5186
samburu_rpe,setup_slack_ns,0.014495
samburu_rpe,synth_cells,106590
samburu_rpe,timed_endpoints,86405
samburu_rpe,wire_length_um,1.09598e+06
