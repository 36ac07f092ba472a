name,figure,value
ldm_demapper,bench_cycles_per_cell,49.86
ldm_demapper,bench_overtaken_max,6
ldm_demapper,cell_area_um2,21810.1
ldm_demapper,core_area_um2,46235.7
ldm_demapper,die_area_um2,47173.2
ldm_demapper,excepted_endpoints,1536
ldm_demapper,exceptions,18
ldm_demapper,hold_slack_ns,0.002167
ldm_demapper,max_delays_ns,1
ldm_demapper,period_ns,1.00469
ldm_demapper,power_mw,63.8809
ldm_demapper,setup_slack_ns,0.009828
ldm_demapper,synth_cells,136147
ldm_demapper,timed_endpoints,96716
ldm_demapper,wire_length_um,1.11426e+06
