name,figure,value
line_spill_fifo,bench_compressed_pct,78.1
line_spill_fifo,bench_escape_segment_words,38
line_spill_fifo,bench_line_cycles,1024
line_spill_fifo,bench_passthrough_cycles,3
line_spill_fifo,bench_uneven_line_cycles,1085
line_spill_fifo,cell_area_um2,13226.3
line_spill_fifo,core_area_um2,42921.5
line_spill_fifo,die_area_um2,44755.8
line_spill_fifo,excepted_endpoints,1131
line_spill_fifo,exceptions,13
line_spill_fifo,hold_slack_ns,0.00485
line_spill_fifo,max_delays_ns,12.829
line_spill_fifo,period_ns,0.943
line_spill_fifo,power_mw,96.6154
line_spill_fifo,setup_slack_ns,0.055176
line_spill_fifo,synth_cells,73262
line_spill_fifo,timed_endpoints,75445
line_spill_fifo,wire_length_um,608003
