name,figure,value
dubline_hao,bench_cycles,13010
dubline_hao,bench_fabric_rx_cells_per_kcycle,1000
dubline_hao,bench_line_rx_words_per_kcycle,1000
dubline_hao,bench_line_tx_words_per_kcycle,1000
dubline_hao,cell_area_um2,15592.6
dubline_hao,core_area_um2,37464.8
dubline_hao,die_area_um2,39191
dubline_hao,excepted_endpoints,6350
dubline_hao,exceptions,16
dubline_hao,hold_slack_ns,0.009617
dubline_hao,max_delays_ns,0.941
dubline_hao,period_ns,0.941176
dubline_hao,power_mw,93.9549
dubline_hao,setup_slack_ns,0.026458
dubline_hao,synth_cells,81816
dubline_hao,timed_endpoints,87441
dubline_hao,wire_length_um,744439
dubline_hao_eco1,bench_cycles,13010
dubline_hao_eco1,bench_fabric_rx_cells_per_kcycle,1000
dubline_hao_eco1,bench_line_rx_words_per_kcycle,1000
dubline_hao_eco1,bench_line_tx_words_per_kcycle,1000
dubline_hao_eco1,cell_area_um2,15468.4
dubline_hao_eco1,core_area_um2,37464.8
dubline_hao_eco1,die_area_um2,39191
dubline_hao_eco1,excepted_endpoints,6214
dubline_hao_eco1,exceptions,16
dubline_hao_eco1,hold_slack_ns,0.006423
dubline_hao_eco1,max_delays_ns,0.941
dubline_hao_eco1,period_ns,0.941176
dubline_hao_eco1,power_mw,93.5504
dubline_hao_eco1,setup_slack_ns,0.013597
dubline_hao_eco1,synth_cells,81166
dubline_hao_eco1,timed_endpoints,87081
dubline_hao_eco1,wire_length_um,749558
dubline_hao_eco2,bench_cycles,13010
dubline_hao_eco2,bench_fabric_rx_cells_per_kcycle,1000
dubline_hao_eco2,bench_line_rx_words_per_kcycle,1000
dubline_hao_eco2,bench_line_tx_words_per_kcycle,1000
dubline_hao_eco2,cell_area_um2,15431.9
dubline_hao_eco2,core_area_um2,37464.8
dubline_hao_eco2,die_area_um2,39191
dubline_hao_eco2,excepted_endpoints,6224
dubline_hao_eco2,exceptions,16
dubline_hao_eco2,hold_slack_ns,0.009265
dubline_hao_eco2,max_delays_ns,0.941
dubline_hao_eco2,period_ns,0.941176
dubline_hao_eco2,power_mw,93.5914
dubline_hao_eco2,setup_slack_ns,0.046299
dubline_hao_eco2,synth_cells,81095
dubline_hao_eco2,timed_endpoints,87138
dubline_hao_eco2,wire_length_um,739111
