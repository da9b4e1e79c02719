name,figure,value
silverbell_eq,bench_burst_cycles,2517
silverbell_eq,bench_symbol_cycles,16
silverbell_eq,cell_area_um2,1.48867e+06
silverbell_eq,core_area_um2,4.01578e+06
silverbell_eq,die_area_um2,4.10352e+06
silverbell_eq,excepted_endpoints,14363
silverbell_eq,exceptions,21
silverbell_eq,hold_slack_ns,0.09221
silverbell_eq,max_delays_ns,47.5
silverbell_eq,period_ns,7.5
silverbell_eq,power_mw,89.4464
silverbell_eq,setup_slack_ns,0.003492
silverbell_eq,synth_cells,92001
silverbell_eq,timed_endpoints,42958
silverbell_eq,wire_length_um,5.81179e+06
