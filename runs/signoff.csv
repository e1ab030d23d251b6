name,figure,value
seq_tile,bench_cycles_per_event,2
seq_tile,bench_feedback_cycles,13
seq_tile,bench_virus_end_ns,76494.7
seq_tile,bench_virus_start_ns,74058
seq_tile,cell_area_um2,4578.44
seq_tile,core_area_um2,7020.21
seq_tile,die_area_um2,7389.03
seq_tile,excepted_endpoints,0
seq_tile,exceptions,2
seq_tile,hold_slack_ns,0.00836
seq_tile,period_ns,1.176
seq_tile,power_mw,10.068
seq_tile,setup_slack_ns,0.012207
seq_tile,synth_cells,29217
seq_tile,timed_endpoints,20958
seq_tile,wire_length_um,208701
seq_tile_eco,bench_cycles_per_event,2
seq_tile_eco,bench_feedback_cycles,13
seq_tile_eco,bench_virus_end_ns,77390.8
seq_tile_eco,bench_virus_start_ns,74954.1
seq_tile_eco,cell_area_um2,4619.92
seq_tile_eco,core_area_um2,7020.21
seq_tile_eco,die_area_um2,7389.03
seq_tile_eco,excepted_endpoints,0
seq_tile_eco,exceptions,2
seq_tile_eco,hold_slack_ns,0.008379
seq_tile_eco,period_ns,1.176
seq_tile_eco,power_mw,10.2143
seq_tile_eco,setup_slack_ns,0.012441
seq_tile_eco,synth_cells,29632
seq_tile_eco,timed_endpoints,21086
seq_tile_eco,wire_length_um,219248
seq_top,bench_cycles_per_event,2
seq_top,bench_feedback_cycles,13
seq_top,bench_virus_end_ns,76494.7
seq_top,bench_virus_start_ns,74058
seq_top,cell_area_um2,990.536
seq_top,core_area_um2,83901.5
seq_top,die_area_um2,83901.5
seq_top,excepted_endpoints,228
seq_top,exceptions,15
seq_top,hold_slack_ns,0.005543
seq_top,max_delays_ns,19.176
seq_top,period_ns,1.176
seq_top,power_mw,127.99
seq_top,setup_slack_ns,0.040175
seq_top,synth_cells,4792
seq_top,timed_endpoints,6100
seq_top,wire_length_um,288514
seq_top_eco,bench_cycles_per_event,2
seq_top_eco,bench_feedback_cycles,13
seq_top_eco,bench_virus_end_ns,77390.8
seq_top_eco,bench_virus_start_ns,74954.1
seq_top_eco,cell_area_um2,990.536
seq_top_eco,core_area_um2,83901.5
seq_top_eco,die_area_um2,83901.5
seq_top_eco,excepted_endpoints,228
seq_top_eco,exceptions,15
seq_top_eco,hold_slack_ns,0.005543
seq_top_eco,max_delays_ns,19.176
seq_top_eco,period_ns,1.176
seq_top_eco,power_mw,129.161
seq_top_eco,setup_slack_ns,0.036502
seq_top_eco,synth_cells,4792
seq_top_eco,timed_endpoints,6100
seq_top_eco,wire_length_um,288514
