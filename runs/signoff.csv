name,figure,value
galibier_wis,bench_rx_line_mbps,9953.28
galibier_wis,bench_rx_payload_mbps,9584.64
galibier_wis,bench_tx_line_mbps,9953.28
galibier_wis,bench_tx_payload_mbps,9584.64
galibier_wis,cell_area_um2,1.43863e+06
galibier_wis,core_area_um2,3.98242e+06
galibier_wis,die_area_um2,4.05832e+06
galibier_wis,excepted_endpoints,960
galibier_wis,exceptions,14
galibier_wis,hold_slack_ns,0.102792
galibier_wis,max_delays_ns,7.233
galibier_wis,period_ns,7.233
galibier_wis,power_mw,111.975
galibier_wis,setup_slack_ns,1.85427
galibier_wis,synth_cells,55492
galibier_wis,timed_endpoints,72473
galibier_wis,wire_length_um,4.84455e+06
galibier_wis_1_2,bench_rx_line_mbps,9953.28
galibier_wis_1_2,bench_rx_payload_mbps,9584.64
galibier_wis_1_2,bench_tx_line_mbps,9953.28
galibier_wis_1_2,bench_tx_payload_mbps,9584.64
galibier_wis_1_2,cell_area_um2,1.51779e+06
galibier_wis_1_2,core_area_um2,3.98242e+06
galibier_wis_1_2,die_area_um2,4.05832e+06
galibier_wis_1_2,excepted_endpoints,1012
galibier_wis_1_2,exceptions,14
galibier_wis_1_2,hold_slack_ns,0.081006
galibier_wis_1_2,max_delays_ns,7.233
galibier_wis_1_2,period_ns,7.233
galibier_wis_1_2,power_mw,110.593
galibier_wis_1_2,setup_slack_ns,1.90088
galibier_wis_1_2,synth_cells,57024
galibier_wis_1_2,timed_endpoints,73579
galibier_wis_1_2,wire_length_um,4.93246e+06
galibier_wis_1_3,bench_rx_line_mbps,9953.28
galibier_wis_1_3,bench_rx_payload_mbps,9584.64
galibier_wis_1_3,bench_tx_line_mbps,9953.28
galibier_wis_1_3,bench_tx_payload_mbps,9584.64
galibier_wis_1_3,cell_area_um2,1.51779e+06
galibier_wis_1_3,core_area_um2,3.98242e+06
galibier_wis_1_3,die_area_um2,4.05832e+06
galibier_wis_1_3,excepted_endpoints,1014
galibier_wis_1_3,exceptions,14
galibier_wis_1_3,hold_slack_ns,0.081038
galibier_wis_1_3,max_delays_ns,7.233
galibier_wis_1_3,period_ns,7.233
galibier_wis_1_3,power_mw,110.591
galibier_wis_1_3,setup_slack_ns,1.90088
galibier_wis_1_3,synth_cells,57031
galibier_wis_1_3,timed_endpoints,73593
galibier_wis_1_3,wire_length_um,4.93716e+06
galibier_wis_1_4,bench_rx_line_mbps,9953.28
galibier_wis_1_4,bench_rx_payload_mbps,9584.64
galibier_wis_1_4,bench_tx_line_mbps,9953.28
galibier_wis_1_4,bench_tx_payload_mbps,9584.64
galibier_wis_1_4,cell_area_um2,1.51779e+06
galibier_wis_1_4,core_area_um2,3.98242e+06
galibier_wis_1_4,die_area_um2,4.05832e+06
galibier_wis_1_4,excepted_endpoints,1014
galibier_wis_1_4,exceptions,14
galibier_wis_1_4,hold_slack_ns,0.081038
galibier_wis_1_4,max_delays_ns,7.233
galibier_wis_1_4,period_ns,7.233
galibier_wis_1_4,power_mw,110.956
galibier_wis_1_4,setup_slack_ns,1.90055
galibier_wis_1_4,synth_cells,57016
galibier_wis_1_4,timed_endpoints,73673
galibier_wis_1_4,wire_length_um,4.95377e+06
galibier_wis_1_5,bench_rx_line_mbps,9953.28
galibier_wis_1_5,bench_rx_payload_mbps,9584.64
galibier_wis_1_5,bench_tx_line_mbps,9953.28
galibier_wis_1_5,bench_tx_payload_mbps,9584.64
galibier_wis_1_5,cell_area_um2,1.5232e+06
galibier_wis_1_5,core_area_um2,3.98242e+06
galibier_wis_1_5,die_area_um2,4.05832e+06
galibier_wis_1_5,excepted_endpoints,1014
galibier_wis_1_5,exceptions,14
galibier_wis_1_5,hold_slack_ns,0.095991
galibier_wis_1_5,max_delays_ns,7.233
galibier_wis_1_5,period_ns,7.233
galibier_wis_1_5,power_mw,110.744
galibier_wis_1_5,setup_slack_ns,1.84959
galibier_wis_1_5,synth_cells,57066
galibier_wis_1_5,timed_endpoints,73681
galibier_wis_1_5,wire_length_um,4.93641e+06
galibier_wis_test_pattern,bench_rx_line_mbps,9953.28
galibier_wis_test_pattern,bench_rx_payload_mbps,9584.64
galibier_wis_test_pattern,bench_tx_line_mbps,9953.28
galibier_wis_test_pattern,bench_tx_payload_mbps,9584.64
galibier_wis_test_pattern,cell_area_um2,1.47099e+06
galibier_wis_test_pattern,core_area_um2,3.98242e+06
galibier_wis_test_pattern,die_area_um2,4.05832e+06
galibier_wis_test_pattern,excepted_endpoints,1012
galibier_wis_test_pattern,exceptions,14
galibier_wis_test_pattern,hold_slack_ns,0.086618
galibier_wis_test_pattern,max_delays_ns,7.233
galibier_wis_test_pattern,period_ns,7.233
galibier_wis_test_pattern,power_mw,110.349
galibier_wis_test_pattern,setup_slack_ns,0.550261
galibier_wis_test_pattern,synth_cells,57024
galibier_wis_test_pattern,timed_endpoints,73579
galibier_wis_test_pattern,wire_length_um,5.12289e+06
