name,figure,value
nizwa_tx,bench_symbol_cycles,640
nizwa_tx,cell_area_um2,905852
nizwa_tx,core_area_um2,2.00207e+06
nizwa_tx,die_area_um2,2.04624e+06
nizwa_tx,excepted_endpoints,2898
nizwa_tx,exceptions,10
nizwa_tx,hold_slack_ns,0.077924
nizwa_tx,max_delays_ns,8.51
nizwa_tx,period_ns,8.51
nizwa_tx,power_mw,25.6531
nizwa_tx,setup_slack_ns,0.585049
nizwa_tx,synth_cells,45525
nizwa_tx,timed_endpoints,32198
nizwa_tx,wire_length_um,2.10867e+06
