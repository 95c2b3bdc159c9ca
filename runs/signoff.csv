name,figure,value
dubline_hao,bench_cycles,13010
dubline_hao,bench_fabric_rx_cells_per_kcycle,1000
dubline_hao,bench_line_rx_words_per_kcycle,1000
dubline_hao,bench_line_tx_words_per_kcycle,1000
dubline_hao,cell_area_um2,15452
dubline_hao,core_area_um2,37464.8
dubline_hao,die_area_um2,39191
dubline_hao,excepted_endpoints,6206
dubline_hao,exceptions,16
dubline_hao,hold_slack_ns,0.006423
dubline_hao,max_delays_ns,0.941
dubline_hao,period_ns,0.941176
dubline_hao,power_mw,93.5272
dubline_hao,setup_slack_ns,0.023728
dubline_hao,synth_cells,80972
dubline_hao,timed_endpoints,87065
dubline_hao,wire_length_um,745625
