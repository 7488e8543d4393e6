name,figure,value
nizwa_tx,bench_symbol_cycles,640
nizwa_tx,cell_area_um2,941913
nizwa_tx,core_area_um2,2.08832e+06
nizwa_tx,die_area_um2,2.13344e+06
nizwa_tx,excepted_endpoints,2876
nizwa_tx,exceptions,10
nizwa_tx,hold_slack_ns,0.065564
nizwa_tx,max_delays_ns,8.51
nizwa_tx,period_ns,8.51
nizwa_tx,power_mw,24.9665
nizwa_tx,setup_slack_ns,0.938223
nizwa_tx,synth_cells,50451
nizwa_tx,timed_endpoints,31806
nizwa_tx,wire_length_um,2.1328e+06
