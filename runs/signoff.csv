name,figure,value
pmh,bench_cycles_per_translation,1.706
pmh,bench_cycles_per_translation_4k,2.882
pmh,bench_hit_latency_cycles,5
pmh,bench_restart_latency_cycles,4
pmh,cell_area_um2,12629.3
pmh,core_area_um2,63521.2
pmh,die_area_um2,64783
pmh,excepted_endpoints,1126
pmh,exceptions,16
pmh,hold_slack_ns,0.004258
pmh,max_delays_ns,6.5
pmh,period_ns,1.25
pmh,power_mw,82.2939
pmh,setup_slack_ns,0.007655
pmh,synth_cells,65428
pmh,timed_endpoints,61898
pmh,wire_length_um,928897
