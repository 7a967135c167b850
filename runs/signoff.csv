name,figure,value
repeater_core,bench_decoder_mpixel_per_s,345.026
repeater_core,cell_area_um2,2.15695e+06
repeater_core,core_area_um2,4.7455e+06
repeater_core,die_area_um2,4.8423e+06
repeater_core,excepted_endpoints,19040
repeater_core,exceptions,8
repeater_core,hold_slack_ns,-0.018495
repeater_core,max_delays_ns,58.695
repeater_core,period_ns,8.695
repeater_core,power_mw,67.301
repeater_core,setup_slack_ns,-3.78826
repeater_core,synth_cells,117057
repeater_core,timed_endpoints,60771
repeater_core,wire_length_um,1.01105e+07
