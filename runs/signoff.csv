name,figure,value
tenc,bench_after_fresh_stall_cycles,6
tenc,bench_back_to_back_stall_cycles,94
tenc,bench_cycles,165888
tenc,bench_distinct_scroll16_stall_cycles,0
tenc,bench_pixels_per_cycle,4
tenc,bench_scroll_found_beyond,0
tenc,bench_scroll_found_crowded,61
tenc,bench_scroll_found_distinct,494
tenc,bench_scroll_found_edges,53
tenc,bench_scroll_found_pages,98
tenc,bench_scroll_found_reset,380
tenc,bench_scroll_found_ruled,13
tenc,bench_scroll_found_text,603
tenc,bench_scroll_found_wide,22
tenc,bench_scroll_offered_beyond,0
tenc,bench_scroll_offered_crowded,61
tenc,bench_scroll_offered_distinct,494
tenc,bench_scroll_offered_edges,53
tenc,bench_scroll_offered_pages,98
tenc,bench_scroll_offered_reset,380
tenc,bench_scroll_offered_ruled,13
tenc,bench_scroll_offered_text,603
tenc,bench_scroll_offered_wide,22
tenc,bench_stripe_command_latency,9
tenc,bench_text_after_fresh_stall_cycles,28
tenc,bench_text_back_to_back_stall_cycles,116
tenc,bench_text_scroll16_stall_cycles,0
tenc,bench_wide_after_small_stall_cycles,0
tenc,bench_wide_hash_peak_words_per_cycle,0.2656
tenc,bench_wide_hash_words_per_cycle,0.0198
tenc,bench_wide_pixels_per_cycle,4
tenc,bench_wide_prev_peak_words_per_cycle,0.5
tenc,bench_wide_prev_words_per_cycle,0.0112
tenc,cell_area_um2,9816.8
tenc,core_area_um2,65306.3
tenc,die_area_um2,67534.6
tenc,excepted_endpoints,8
tenc,exceptions,5
tenc,hold_slack_ns,0.007849
tenc,max_delays_ns,0.943
tenc,period_ns,0.943
tenc,power_mw,61.7968
tenc,setup_slack_ns,0.010265
tenc,synth_cells,60471
tenc,timed_endpoints,49919
tenc,wire_length_um,618967
