name,figure,value
nizwa_tx,bench_symbol_cycles,640
nizwa_tx,cell_area_um2,976236
nizwa_tx,core_area_um2,2.08832e+06
nizwa_tx,die_area_um2,2.13344e+06
nizwa_tx,excepted_endpoints,2898
nizwa_tx,exceptions,10
nizwa_tx,hold_slack_ns,0.076945
nizwa_tx,max_delays_ns,8.51
nizwa_tx,period_ns,8.51
nizwa_tx,power_mw,25.8622
nizwa_tx,setup_slack_ns,0.738776
nizwa_tx,synth_cells,51437
nizwa_tx,timed_endpoints,32994
nizwa_tx,wire_length_um,2.21243e+06
nizwa_tx_idle_zero,bench_symbol_cycles,640
nizwa_tx_idle_zero,cell_area_um2,976236
nizwa_tx_idle_zero,core_area_um2,2.08832e+06
nizwa_tx_idle_zero,die_area_um2,2.13344e+06
nizwa_tx_idle_zero,excepted_endpoints,2898
nizwa_tx_idle_zero,exceptions,10
nizwa_tx_idle_zero,hold_slack_ns,0.076945
nizwa_tx_idle_zero,max_delays_ns,8.51
nizwa_tx_idle_zero,period_ns,8.51
nizwa_tx_idle_zero,power_mw,25.873
nizwa_tx_idle_zero,setup_slack_ns,0.738734
nizwa_tx_idle_zero,synth_cells,51521
nizwa_tx_idle_zero,timed_endpoints,32994
nizwa_tx_idle_zero,wire_length_um,2.2127e+06
