name,figure,value
epu_chip,bench_measurement_cycles,16520
epu_chip,bench_power_from_ns,4.77659e+06
epu_chip,bench_power_to_ns,4.94178e+06
epu_chip,cell_area_um2,625059
epu_chip,core_area_um2,6.10277e+06
epu_chip,die_area_um2,1.06211e+07
epu_chip,excepted_endpoints,252
epu_chip,exceptions,18
epu_chip,hold_slack_ns,0.031949
epu_chip,max_delays_ns,10
epu_chip,period_ns,10
epu_chip,power_mw,80.2466
epu_chip,setup_slack_ns,0
epu_chip,synth_cells,35433
epu_chip,timed_endpoints,28974
epu_chip,wire_length_um,2.5942e+06
