name,figure,value
mangart_dsc,bench_frame_cycles,34925
mangart_dsc,cell_area_um2,7382.45
mangart_dsc,core_area_um2,29981.6
mangart_dsc,die_area_um2,30744.8
mangart_dsc,excepted_endpoints,9312
mangart_dsc,exceptions,24
mangart_dsc,hold_slack_ns,0.008061
mangart_dsc,max_delays_ns,12.889
mangart_dsc,period_ns,0.889
mangart_dsc,power_mw,61.0907
mangart_dsc,setup_slack_ns,0.035401
mangart_dsc,synth_cells,45622
mangart_dsc,timed_endpoints,32152
mangart_dsc,wire_length_um,317400
