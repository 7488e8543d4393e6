name,figure,value
nizwa_tx,bench_symbol_cycles,640
nizwa_tx,cell_area_um2,996889
nizwa_tx,core_area_um2,2.00207e+06
nizwa_tx,die_area_um2,2.04624e+06
nizwa_tx,excepted_endpoints,2916
nizwa_tx,exceptions,10
nizwa_tx,hold_slack_ns,0.096043
nizwa_tx,max_delays_ns,8.51
nizwa_tx,period_ns,8.51
nizwa_tx,power_mw,22.3279
nizwa_tx,setup_slack_ns,0.880751
nizwa_tx,synth_cells,45781
nizwa_tx,timed_endpoints,32474
nizwa_tx,wire_length_um,2.12055e+06
nizwa_tx_135,bench_symbol_cycles,640
nizwa_tx_135,cell_area_um2,986150
nizwa_tx_135,core_area_um2,2.01419e+06
nizwa_tx_135,die_area_um2,2.05849e+06
nizwa_tx_135,excepted_endpoints,2910
nizwa_tx_135,exceptions,10
nizwa_tx_135,hold_slack_ns,0.071519
nizwa_tx_135,max_delays_ns,7.4
nizwa_tx_135,period_ns,7.4
nizwa_tx_135,power_mw,25.3823
nizwa_tx_135,setup_slack_ns,0.350938
nizwa_tx_135,synth_cells,45264
nizwa_tx_135,timed_endpoints,32470
nizwa_tx_135,wire_length_um,2.11636e+06
nizwa_tx_2pass,bench_symbol_cycles,640
nizwa_tx_2pass,cell_area_um2,1.17725e+06
nizwa_tx_2pass,core_area_um2,2.39071e+06
nizwa_tx_2pass,die_area_um2,2.43896e+06
nizwa_tx_2pass,excepted_endpoints,3268
nizwa_tx_2pass,exceptions,10
nizwa_tx_2pass,hold_slack_ns,0.086133
nizwa_tx_2pass,max_delays_ns,8.51
nizwa_tx_2pass,period_ns,8.51
nizwa_tx_2pass,power_mw,30.711
nizwa_tx_2pass,setup_slack_ns,0.908718
nizwa_tx_2pass,synth_cells,56894
nizwa_tx_2pass,timed_endpoints,38456
nizwa_tx_2pass,wire_length_um,2.48827e+06
nizwa_tx_tall,bench_symbol_cycles,640
nizwa_tx_tall,cell_area_um2,992858
nizwa_tx_tall,core_area_um2,1.99688e+06
nizwa_tx_tall,die_area_um2,2.04115e+06
nizwa_tx_tall,excepted_endpoints,2916
nizwa_tx_tall,exceptions,10
nizwa_tx_tall,hold_slack_ns,0.082444
nizwa_tx_tall,max_delays_ns,8.51
nizwa_tx_tall,period_ns,8.51
nizwa_tx_tall,power_mw,22.1871
nizwa_tx_tall,setup_slack_ns,0.646018
nizwa_tx_tall,synth_cells,45781
nizwa_tx_tall,timed_endpoints,32474
nizwa_tx_tall,wire_length_um,2.08537e+06
