name,figure,value
mangart_dsc,bench_commit_reset_copied,31
mangart_dsc,bench_commit_reset_kept,10
mangart_dsc,bench_config_restore_zero_distinct_words,768
mangart_dsc,bench_dma_serial_words_without_pi,3108
mangart_dsc,bench_frame_cycles,34925
mangart_dsc,bench_passthrough_tiles,9
mangart_dsc,bench_passthrough_uncounted,2
mangart_dsc,bench_release_tiles,18
mangart_dsc,cell_area_um2,7406.41
mangart_dsc,core_area_um2,29981.6
mangart_dsc,die_area_um2,30744.8
mangart_dsc,excepted_endpoints,9344
mangart_dsc,exceptions,24
mangart_dsc,hold_slack_ns,0.00457
mangart_dsc,max_delays_ns,12.889
mangart_dsc,period_ns,0.889
mangart_dsc,power_mw,61.0539
mangart_dsc,setup_slack_ns,0.028749
mangart_dsc,synth_cells,45950
mangart_dsc,timed_endpoints,32184
mangart_dsc,wire_length_um,315034
