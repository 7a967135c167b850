name,figure,value
repeater_core,bench_decoder_mpixel_per_s,345.026
repeater_core,cell_area_um2,2.16231e+06
repeater_core,core_area_um2,4.77356e+06
repeater_core,die_area_um2,4.87066e+06
repeater_core,excepted_endpoints,19034
repeater_core,exceptions,8
repeater_core,hold_slack_ns,0.0476
repeater_core,max_delays_ns,58.695
repeater_core,period_ns,8.695
repeater_core,power_mw,66.7511
repeater_core,setup_slack_ns,-2.8092
repeater_core,synth_cells,119061
repeater_core,timed_endpoints,61240
repeater_core,wire_length_um,9.88706e+06
