name,figure,value
dpoa_stream,bench_cycles,2885
dpoa_stream,bench_in_words_per_cycle,1
dpoa_stream,bench_out_words_per_cycle,1
dpoa_stream,cell_area_um2,2224.72
dpoa_stream,core_area_um2,6307.89
dpoa_stream,die_area_um2,7054.39
dpoa_stream,excepted_endpoints,4
dpoa_stream,exceptions,3
dpoa_stream,hold_slack_ns,0.007629
dpoa_stream,logic_power_mw,5.65214
dpoa_stream,period_ns,0.8
dpoa_stream,power_mw,11.8518
dpoa_stream,setup_slack_ns,0.046235
dpoa_stream,synth_cells,10548
dpoa_stream,timed_endpoints,14582
dpoa_stream,wire_length_um,67811.6
dpoa_stream_fast,bench_cycles,2885
dpoa_stream_fast,bench_in_words_per_cycle,1
dpoa_stream_fast,bench_out_words_per_cycle,1
dpoa_stream_fast,cell_area_um2,2224.72
dpoa_stream_fast,core_area_um2,6307.89
dpoa_stream_fast,die_area_um2,7054.39
dpoa_stream_fast,excepted_endpoints,4
dpoa_stream_fast,exceptions,3
dpoa_stream_fast,hold_slack_ns,0.007629
dpoa_stream_fast,logic_power_mw,6.02752
dpoa_stream_fast,period_ns,0.75
dpoa_stream_fast,power_mw,12.6061
dpoa_stream_fast,setup_slack_ns,0.023943
dpoa_stream_fast,synth_cells,10548
dpoa_stream_fast,timed_endpoints,14582
dpoa_stream_fast,wire_length_um,67811.6
dpoa_top,bench_cycles,6191
dpoa_top,bench_phy_data_words_per_cycle,0.4975
dpoa_top,bench_rtr_to_phy_cycles,26
dpoa_top,bench_rtr_words_per_cycle,1
dpoa_top,cell_area_um2,1781.78
dpoa_top,core_area_um2,79686.6
dpoa_top,die_area_um2,82730.4
dpoa_top,excepted_endpoints,0
dpoa_top,exceptions,2
dpoa_top,hold_slack_ns,0.00873
dpoa_top,own_power_mw,6.93588
dpoa_top,period_ns,0.8
dpoa_top,power_mw,101.75
dpoa_top,setup_slack_ns,0.082729
dpoa_top,synth_cells,7263
dpoa_top,timed_endpoints,12196
dpoa_top,wire_length_um,137195
dpoa_top_fast,bench_cycles,6191
dpoa_top_fast,bench_phy_data_words_per_cycle,0.4975
dpoa_top_fast,bench_rtr_to_phy_cycles,26
dpoa_top_fast,bench_rtr_words_per_cycle,1
dpoa_top_fast,cell_area_um2,1781.78
dpoa_top_fast,core_area_um2,79686.6
dpoa_top_fast,die_area_um2,82730.4
dpoa_top_fast,excepted_endpoints,0
dpoa_top_fast,exceptions,2
dpoa_top_fast,hold_slack_ns,0.00873
dpoa_top_fast,own_power_mw,7.39729
dpoa_top_fast,period_ns,0.75
dpoa_top_fast,power_mw,108.246
dpoa_top_fast,setup_slack_ns,0.032729
dpoa_top_fast,synth_cells,7263
dpoa_top_fast,timed_endpoints,12196
dpoa_top_fast,wire_length_um,137195
