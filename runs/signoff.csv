name,figure,value
nizwa_tx,bench_symbol_cycles,640
nizwa_tx,cell_area_um2,903174
nizwa_tx,core_area_um2,2.00207e+06
nizwa_tx,die_area_um2,2.04624e+06
nizwa_tx,excepted_endpoints,2910
nizwa_tx,exceptions,10
nizwa_tx,hold_slack_ns,0.083764
nizwa_tx,max_delays_ns,8.51
nizwa_tx,period_ns,8.51
nizwa_tx,power_mw,21.3343
nizwa_tx,setup_slack_ns,0.738345
nizwa_tx,synth_cells,45311
nizwa_tx,timed_endpoints,32252
nizwa_tx,wire_length_um,2.06993e+06
