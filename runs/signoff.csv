name,figure,value
tdr_slice,bench_cycles_per_token,29.609
tdr_slice,bench_stress_cycles_per_token,30.978
tdr_slice,cell_area_um2,7146.26
tdr_slice,core_area_um2,20398.1
tdr_slice,die_area_um2,21029.2
tdr_slice,excepted_endpoints,4687
tdr_slice,exceptions,19
tdr_slice,hold_slack_ns,0.00408
tdr_slice,max_delays_ns,12.676
tdr_slice,period_ns,1.176
tdr_slice,power_mw,31.3951
tdr_slice,setup_slack_ns,0.007094
tdr_slice,synth_cells,34407
tdr_slice,timed_endpoints,44974
tdr_slice,wire_length_um,299400
tdr_slice_eco,bench_cycles_per_token,29.609
tdr_slice_eco,bench_stress_cycles_per_token,30.978
tdr_slice_eco,cell_area_um2,7159.36
tdr_slice_eco,core_area_um2,20398.1
tdr_slice_eco,die_area_um2,21029.2
tdr_slice_eco,excepted_endpoints,4687
tdr_slice_eco,exceptions,19
tdr_slice_eco,hold_slack_ns,0.004399
tdr_slice_eco,max_delays_ns,12.676
tdr_slice_eco,period_ns,1.176
tdr_slice_eco,power_mw,31.6015
tdr_slice_eco,setup_slack_ns,0.005026
tdr_slice_eco,synth_cells,34407
tdr_slice_eco,timed_endpoints,44974
tdr_slice_eco,wire_length_um,299540
tdr_top,bench_cycles_per_token,29.609
tdr_top,bench_stress_cycles_per_token,30.978
tdr_top,cell_area_um2,4820.37
tdr_top,core_area_um2,237794
tdr_top,die_area_um2,238249
tdr_top,excepted_endpoints,2023
tdr_top,exceptions,7
tdr_top,hold_slack_ns,-0.027924
tdr_top,max_delays_ns,1
tdr_top,period_ns,1.176
tdr_top,power_mw,270.017
tdr_top,setup_slack_ns,0.004741
tdr_top,synth_cells,21565
tdr_top,timed_endpoints,29185
tdr_top,wire_length_um,903380
