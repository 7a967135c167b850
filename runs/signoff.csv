name,figure,value
repeater_core,bench_decoder_mpixel_per_s,345.026
repeater_core,cell_area_um2,2.15909e+06
repeater_core,core_area_um2,4.77356e+06
repeater_core,die_area_um2,4.87066e+06
repeater_core,excepted_endpoints,19048
repeater_core,exceptions,8
repeater_core,hold_slack_ns,0.042351
repeater_core,max_delays_ns,58.695
repeater_core,period_ns,8.695
repeater_core,power_mw,67.3195
repeater_core,setup_slack_ns,-2.64845
repeater_core,synth_cells,119061
repeater_core,timed_endpoints,61247
repeater_core,wire_length_um,9.90508e+06
