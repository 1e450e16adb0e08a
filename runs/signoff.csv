name,figure,value
line_spill_fifo,bench_after_short_line_cycles,1024
line_spill_fifo,bench_compressed_pct,78.1
line_spill_fifo,bench_escape_segment_words,38
line_spill_fifo,bench_line_cycles,1024
line_spill_fifo,bench_passthrough_after_backlog_cycles,3
line_spill_fifo,bench_passthrough_cycles,3
line_spill_fifo,bench_single_largest_refill_cycles,1218
line_spill_fifo,bench_single_largest_refill_last_cycles,2324
line_spill_fifo,bench_single_refill_cycles,904
line_spill_fifo,bench_single_refill_last_cycles,1998
line_spill_fifo,bench_uneven_alt_line_cycles,1024
line_spill_fifo,bench_uneven_end_line_cycles,1024
line_spill_fifo,bench_uneven_line_cycles,1024
line_spill_fifo,bench_worst_line_cycles,1024
line_spill_fifo,cell_area_um2,14370
line_spill_fifo,core_area_um2,42921.5
line_spill_fifo,die_area_um2,44755.8
line_spill_fifo,excepted_endpoints,1277
line_spill_fifo,exceptions,13
line_spill_fifo,hold_slack_ns,0.006677
line_spill_fifo,max_delays_ns,12.829
line_spill_fifo,period_ns,0.943
line_spill_fifo,power_mw,91.5829
line_spill_fifo,setup_slack_ns,0.024964
line_spill_fifo,synth_cells,68248
line_spill_fifo,timed_endpoints,92950
line_spill_fifo,wire_length_um,636125
