name,figure,value
silverbell_eq,bench_burst_cycles,2517
silverbell_eq,bench_symbol_cycles,16
silverbell_eq,cell_area_um2,1.41489e+06
silverbell_eq,core_area_um2,3.87869e+06
silverbell_eq,die_area_um2,3.96494e+06
silverbell_eq,excepted_endpoints,13791
silverbell_eq,exceptions,21
silverbell_eq,hold_slack_ns,0.041252
silverbell_eq,max_delays_ns,47.5
silverbell_eq,period_ns,7.5
silverbell_eq,power_mw,84.9715
silverbell_eq,setup_slack_ns,-9.3622
silverbell_eq,synth_cells,87590
silverbell_eq,timed_endpoints,41153
silverbell_eq,wire_length_um,5.36286e+06
