name,figure,value
epu_chip,bench_measurement_cycles,16520
epu_chip,bench_power_from_ns,4.77654e+06
epu_chip,bench_power_to_ns,4.94174e+06
epu_chip,cell_area_um2,616843
epu_chip,core_area_um2,6.09344e+06
epu_chip,die_area_um2,1.0595e+07
epu_chip,hold_slack_ns,0.008059
epu_chip,period_ns,10
epu_chip,power_mw,85.9564
epu_chip,setup_slack_ns,0
