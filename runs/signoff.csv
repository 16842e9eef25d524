name,figure,value
dpoa_stream,bench_cycles,2885
dpoa_stream,bench_in_words_per_cycle,1
dpoa_stream,bench_out_words_per_cycle,1
dpoa_stream,cell_area_um2,2230.19
dpoa_stream,core_area_um2,6307.89
dpoa_stream,die_area_um2,7054.39
dpoa_stream,excepted_endpoints,4
dpoa_stream,exceptions,3
dpoa_stream,hold_slack_ns,0.011427
dpoa_stream,logic_power_mw,5.90798
dpoa_stream,period_ns,0.8
dpoa_stream,power_mw,12.1084
dpoa_stream,setup_slack_ns,0.021622
dpoa_stream,synth_cells,10507
dpoa_stream,timed_endpoints,14582
dpoa_stream,wire_length_um,75910
dpoa_top,bench_cycles,6191
dpoa_top,bench_phy_data_words_per_cycle,0.4975
dpoa_top,bench_rtr_to_phy_cycles,26
dpoa_top,bench_rtr_words_per_cycle,1
dpoa_top,cell_area_um2,1757.3
dpoa_top,core_area_um2,79686.6
dpoa_top,die_area_um2,82730.4
dpoa_top,excepted_endpoints,0
dpoa_top,exceptions,2
dpoa_top,hold_slack_ns,0.008031
dpoa_top,own_power_mw,6.74202
dpoa_top,period_ns,0.8
dpoa_top,power_mw,103.609
dpoa_top,setup_slack_ns,0.048693
dpoa_top,synth_cells,7234
dpoa_top,timed_endpoints,12196
dpoa_top,wire_length_um,121494
