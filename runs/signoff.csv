name,figure,value
mangart_dsc,bench_commit_reset_copied,35
mangart_dsc,bench_commit_reset_kept,6
mangart_dsc,bench_config_restore_zero_distinct_words,2304
mangart_dsc,bench_core_reset_assert_edge,2
mangart_dsc,bench_core_reset_release_edge,3
mangart_dsc,bench_core_reset_withdrawn,4
mangart_dsc,bench_core_reset_words,19
mangart_dsc,bench_core_resets,10
mangart_dsc,bench_dma_serial_words_without_pi,3108
mangart_dsc,bench_fabric_reset_assert_edge,2
mangart_dsc,bench_fabric_reset_release_edge,3
mangart_dsc,bench_fabric_resets,9
mangart_dsc,bench_frame_cycles,34925
mangart_dsc,bench_passthrough_tiles,11
mangart_dsc,bench_passthrough_uncounted,6
mangart_dsc,bench_release_tiles,18
mangart_dsc,cell_area_um2,7548.05
mangart_dsc,core_area_um2,29981.6
mangart_dsc,die_area_um2,30744.8
mangart_dsc,excepted_endpoints,5966
mangart_dsc,exceptions,24
mangart_dsc,hold_slack_ns,0.012366
mangart_dsc,max_delays_ns,12.889
mangart_dsc,period_ns,0.889
mangart_dsc,power_mw,61.1442
mangart_dsc,setup_slack_ns,0.026329
mangart_dsc,synth_cells,45935
mangart_dsc,timed_endpoints,32180
mangart_dsc,wire_length_um,318584
mangart_dsc_1250,bench_commit_reset_copied,34
mangart_dsc_1250,bench_commit_reset_kept,7
mangart_dsc_1250,bench_config_restore_zero_distinct_words,2304
mangart_dsc_1250,bench_core_reset_assert_edge,2
mangart_dsc_1250,bench_core_reset_release_edge,3
mangart_dsc_1250,bench_core_reset_withdrawn,4
mangart_dsc_1250,bench_core_reset_words,15
mangart_dsc_1250,bench_core_resets,10
mangart_dsc_1250,bench_dma_serial_words_without_pi,3108
mangart_dsc_1250,bench_fabric_reset_assert_edge,2
mangart_dsc_1250,bench_fabric_reset_release_edge,3
mangart_dsc_1250,bench_fabric_resets,43
mangart_dsc_1250,bench_frame_cycles,34925
mangart_dsc_1250,bench_passthrough_tiles,11
mangart_dsc_1250,bench_passthrough_uncounted,6
mangart_dsc_1250,bench_release_tiles,18
mangart_dsc_1250,cell_area_um2,7702.98
mangart_dsc_1250,core_area_um2,29981.6
mangart_dsc_1250,die_area_um2,30744.8
mangart_dsc_1250,excepted_endpoints,5990
mangart_dsc_1250,exceptions,24
mangart_dsc_1250,hold_slack_ns,0.012242
mangart_dsc_1250,max_delays_ns,12.8
mangart_dsc_1250,period_ns,0.8
mangart_dsc_1250,power_mw,68.4688
mangart_dsc_1250,setup_slack_ns,0.024432
mangart_dsc_1250,synth_cells,47217
mangart_dsc_1250,timed_endpoints,32164
mangart_dsc_1250,wire_length_um,326785
mangart_dsc_1250_eco,bench_commit_core_idle_failing,0
mangart_dsc_1250_eco,bench_commit_core_idle_most_commit_waits,1
mangart_dsc_1250_eco,bench_commit_core_idle_trials,49
mangart_dsc_1250_eco,bench_commit_core_pulse_failing,0
mangart_dsc_1250_eco,bench_commit_core_pulse_most_commit_waits,2
mangart_dsc_1250_eco,bench_commit_core_pulse_trials,57
mangart_dsc_1250_eco,bench_commit_core_reset_failing,0
mangart_dsc_1250_eco,bench_commit_core_reset_most_commit_waits,1
mangart_dsc_1250_eco,bench_commit_core_reset_trials,47
mangart_dsc_1250_eco,bench_commit_reset_copied,34
mangart_dsc_1250_eco,bench_commit_reset_kept,7
mangart_dsc_1250_eco,bench_config_restore_zero_distinct_words,2304
mangart_dsc_1250_eco,bench_core_reset_assert_edge,2
mangart_dsc_1250_eco,bench_core_reset_release_edge,3
mangart_dsc_1250_eco,bench_core_reset_withdrawn,4
mangart_dsc_1250_eco,bench_core_reset_words,15
mangart_dsc_1250_eco,bench_core_resets,10
mangart_dsc_1250_eco,bench_dma_serial_words_without_pi,3108
mangart_dsc_1250_eco,bench_fabric_reset_assert_edge,2
mangart_dsc_1250_eco,bench_fabric_reset_release_edge,3
mangart_dsc_1250_eco,bench_fabric_resets,43
mangart_dsc_1250_eco,bench_frame_cycles,34925
mangart_dsc_1250_eco,bench_passthrough_tiles,11
mangart_dsc_1250_eco,bench_passthrough_uncounted,6
mangart_dsc_1250_eco,bench_release_tiles,18
mangart_dsc_1250_eco,cell_area_um2,7713.29
mangart_dsc_1250_eco,core_area_um2,29981.6
mangart_dsc_1250_eco,die_area_um2,30744.8
mangart_dsc_1250_eco,excepted_endpoints,6008
mangart_dsc_1250_eco,exceptions,24
mangart_dsc_1250_eco,hold_slack_ns,0.011269
mangart_dsc_1250_eco,max_delays_ns,12.8
mangart_dsc_1250_eco,period_ns,0.8
mangart_dsc_1250_eco,power_mw,68.4819
mangart_dsc_1250_eco,setup_slack_ns,0.024397
mangart_dsc_1250_eco,synth_cells,48395
mangart_dsc_1250_eco,timed_endpoints,32194
mangart_dsc_1250_eco,wire_length_um,327637
mangart_dsc_1_3,bench_commit_core_idle_failing,0
mangart_dsc_1_3,bench_commit_core_idle_most_commit_waits,1
mangart_dsc_1_3,bench_commit_core_idle_trials,51
mangart_dsc_1_3,bench_commit_core_pulse_failing,0
mangart_dsc_1_3,bench_commit_core_pulse_most_commit_waits,2
mangart_dsc_1_3,bench_commit_core_pulse_trials,57
mangart_dsc_1_3,bench_commit_core_reset_failing,0
mangart_dsc_1_3,bench_commit_core_reset_most_commit_waits,1
mangart_dsc_1_3,bench_commit_core_reset_trials,49
mangart_dsc_1_3,bench_commit_core_rise_failing,0
mangart_dsc_1_3,bench_commit_core_rise_rounds,16
mangart_dsc_1_3,bench_commit_fabric_settle_failing,0
mangart_dsc_1_3,bench_commit_fabric_settle_trials,32
mangart_dsc_1_3,bench_commit_reset_copied,35
mangart_dsc_1_3,bench_commit_reset_kept,6
mangart_dsc_1_3,bench_config_restore_zero_distinct_words,2304
mangart_dsc_1_3,bench_core_reset_assert_edge,2
mangart_dsc_1_3,bench_core_reset_release_edge,3
mangart_dsc_1_3,bench_core_reset_withdrawn,4
mangart_dsc_1_3,bench_core_reset_words,18
mangart_dsc_1_3,bench_core_resets,10
mangart_dsc_1_3,bench_dma_serial_words_without_pi,3108
mangart_dsc_1_3,bench_fabric_reset_assert_edge,2
mangart_dsc_1_3,bench_fabric_reset_release_edge,3
mangart_dsc_1_3,bench_fabric_resets,43
mangart_dsc_1_3,bench_frame_cycles,34925
mangart_dsc_1_3,bench_passthrough_tiles,11
mangart_dsc_1_3,bench_passthrough_uncounted,6
mangart_dsc_1_3,bench_release_tiles,18
mangart_dsc_1_3,bench_status_reset_events,1080
mangart_dsc_1_3,bench_status_reset_failing,0
mangart_dsc_1_3,bench_status_reset_most_hclk_cycles,11
mangart_dsc_1_3,bench_status_reset_rounds,240
mangart_dsc_1_3,cell_area_um2,7563.17
mangart_dsc_1_3,core_area_um2,29981.6
mangart_dsc_1_3,die_area_um2,30744.8
mangart_dsc_1_3,excepted_endpoints,6018
mangart_dsc_1_3,exceptions,24
mangart_dsc_1_3,hold_slack_ns,0.012417
mangart_dsc_1_3,max_delays_ns,12.889
mangart_dsc_1_3,period_ns,0.889
mangart_dsc_1_3,power_mw,61.1651
mangart_dsc_1_3,setup_slack_ns,0.026337
mangart_dsc_1_3,synth_cells,46376
mangart_dsc_1_3,timed_endpoints,32208
mangart_dsc_1_3,wire_length_um,321582
mangart_dsc_2_2,bench_commit_core_idle_failing,0
mangart_dsc_2_2,bench_commit_core_idle_most_commit_waits,1
mangart_dsc_2_2,bench_commit_core_idle_trials,49
mangart_dsc_2_2,bench_commit_core_pulse_failing,0
mangart_dsc_2_2,bench_commit_core_pulse_most_commit_waits,2
mangart_dsc_2_2,bench_commit_core_pulse_trials,57
mangart_dsc_2_2,bench_commit_core_reset_failing,0
mangart_dsc_2_2,bench_commit_core_reset_most_commit_waits,1
mangart_dsc_2_2,bench_commit_core_reset_trials,47
mangart_dsc_2_2,bench_commit_core_rise_failing,0
mangart_dsc_2_2,bench_commit_core_rise_rounds,16
mangart_dsc_2_2,bench_commit_fabric_settle_failing,0
mangart_dsc_2_2,bench_commit_fabric_settle_trials,32
mangart_dsc_2_2,bench_commit_reset_copied,34
mangart_dsc_2_2,bench_commit_reset_kept,7
mangart_dsc_2_2,bench_config_restore_zero_distinct_words,2304
mangart_dsc_2_2,bench_core_reset_assert_edge,2
mangart_dsc_2_2,bench_core_reset_release_edge,3
mangart_dsc_2_2,bench_core_reset_withdrawn,4
mangart_dsc_2_2,bench_core_reset_words,15
mangart_dsc_2_2,bench_core_resets,10
mangart_dsc_2_2,bench_dma_serial_words_without_pi,3108
mangart_dsc_2_2,bench_fabric_reset_assert_edge,2
mangart_dsc_2_2,bench_fabric_reset_release_edge,3
mangart_dsc_2_2,bench_fabric_resets,43
mangart_dsc_2_2,bench_frame_cycles,34925
mangart_dsc_2_2,bench_passthrough_tiles,11
mangart_dsc_2_2,bench_passthrough_uncounted,6
mangart_dsc_2_2,bench_release_tiles,18
mangart_dsc_2_2,bench_status_reset_events,1080
mangart_dsc_2_2,bench_status_reset_failing,0
mangart_dsc_2_2,bench_status_reset_most_hclk_cycles,11
mangart_dsc_2_2,bench_status_reset_rounds,240
mangart_dsc_2_2,cell_area_um2,7719.44
mangart_dsc_2_2,core_area_um2,29981.6
mangart_dsc_2_2,die_area_um2,30744.8
mangart_dsc_2_2,excepted_endpoints,6016
mangart_dsc_2_2,exceptions,24
mangart_dsc_2_2,hold_slack_ns,0.011278
mangart_dsc_2_2,max_delays_ns,12.8
mangart_dsc_2_2,period_ns,0.8
mangart_dsc_2_2,power_mw,68.4934
mangart_dsc_2_2,setup_slack_ns,0.024396
mangart_dsc_2_2,synth_cells,47685
mangart_dsc_2_2,timed_endpoints,32207
mangart_dsc_2_2,wire_length_um,329239
mangart_dsc_eco,bench_commit_reset_copied,35
mangart_dsc_eco,bench_commit_reset_kept,6
mangart_dsc_eco,bench_config_restore_zero_distinct_words,2304
mangart_dsc_eco,bench_core_reset_assert_edge,2
mangart_dsc_eco,bench_core_reset_release_edge,3
mangart_dsc_eco,bench_core_reset_withdrawn,4
mangart_dsc_eco,bench_core_reset_words,18
mangart_dsc_eco,bench_core_resets,10
mangart_dsc_eco,bench_dma_serial_words_without_pi,3108
mangart_dsc_eco,bench_fabric_reset_assert_edge,2
mangart_dsc_eco,bench_fabric_reset_release_edge,3
mangart_dsc_eco,bench_fabric_resets,43
mangart_dsc_eco,bench_frame_cycles,34925
mangart_dsc_eco,bench_passthrough_tiles,11
mangart_dsc_eco,bench_passthrough_uncounted,6
mangart_dsc_eco,bench_release_tiles,18
mangart_dsc_eco,cell_area_um2,7547.86
mangart_dsc_eco,core_area_um2,29981.6
mangart_dsc_eco,die_area_um2,30744.8
mangart_dsc_eco,excepted_endpoints,5992
mangart_dsc_eco,exceptions,24
mangart_dsc_eco,hold_slack_ns,0.012366
mangart_dsc_eco,max_delays_ns,12.889
mangart_dsc_eco,period_ns,0.889
mangart_dsc_eco,power_mw,61.1431
mangart_dsc_eco,setup_slack_ns,0.026103
mangart_dsc_eco,synth_cells,46227
mangart_dsc_eco,timed_endpoints,32165
mangart_dsc_eco,wire_length_um,319251
