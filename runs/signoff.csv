name,figure,value
kagera_orx,bench_capture_cycles,135151
kagera_orx,bench_gram_columns,2
kagera_orx,capture_cycle_columns,270302
kagera_orx,cell_area_um2,16833.8
kagera_orx,core_area_um2,58829.3
kagera_orx,die_area_um2,61001.8
kagera_orx,excepted_endpoints,14407
kagera_orx,exceptions,39
kagera_orx,hold_slack_ns,0.004803
kagera_orx,max_delays_ns,9.5
kagera_orx,period_ns,1
kagera_orx,power_mw,101.226
kagera_orx,setup_slack_ns,0.009795
kagera_orx,synth_cells,113679
kagera_orx,timed_endpoints,61955
kagera_orx,wire_length_um,867358
