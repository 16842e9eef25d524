name,figure,value
dpoa_stream,bench_cycles,2885
dpoa_stream,bench_in_words_per_cycle,1
dpoa_stream,bench_out_words_per_cycle,1
dpoa_stream,cell_area_um2,2232.94
dpoa_stream,core_area_um2,6307.89
dpoa_stream,die_area_um2,7054.39
dpoa_stream,excepted_endpoints,4
dpoa_stream,exceptions,3
dpoa_stream,hold_slack_ns,0.00986
dpoa_stream,period_ns,0.8
dpoa_stream,power_mw,34.5328
dpoa_stream,setup_slack_ns,0.024787
dpoa_stream,synth_cells,10696
dpoa_stream,timed_endpoints,14478
dpoa_stream,wire_length_um,72521.6
dpoa_stream_eco2,bench_cycles,2885
dpoa_stream_eco2,bench_in_words_per_cycle,1
dpoa_stream_eco2,bench_out_words_per_cycle,1
dpoa_stream_eco2,cell_area_um2,2232.94
dpoa_stream_eco2,core_area_um2,6307.89
dpoa_stream_eco2,die_area_um2,7054.39
dpoa_stream_eco2,excepted_endpoints,4
dpoa_stream_eco2,exceptions,3
dpoa_stream_eco2,hold_slack_ns,0.00986
dpoa_stream_eco2,period_ns,0.8
dpoa_stream_eco2,power_mw,34.5354
dpoa_stream_eco2,setup_slack_ns,0.024524
dpoa_stream_eco2,synth_cells,10642
dpoa_stream_eco2,timed_endpoints,14482
dpoa_stream_eco2,wire_length_um,72817.2
dpoa_top,bench_cycles,6191
dpoa_top,bench_phy_data_words_per_cycle,0.4975
dpoa_top,bench_rtr_to_phy_cycles,26
dpoa_top,bench_rtr_words_per_cycle,1
dpoa_top,cell_area_um2,1733.47
dpoa_top,core_area_um2,79686.6
dpoa_top,die_area_um2,82730.4
dpoa_top,excepted_endpoints,0
dpoa_top,exceptions,2
dpoa_top,hold_slack_ns,0.005048
dpoa_top,period_ns,0.8
dpoa_top,power_mw,113.142
dpoa_top,setup_slack_ns,0.109548
dpoa_top,synth_cells,7266
dpoa_top,timed_endpoints,12174
dpoa_top,wire_length_um,117856
