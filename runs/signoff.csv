name,figure,value
serifos_saic,bench_burst_cycles,10609
serifos_saic,cell_area_um2,834236
serifos_saic,core_area_um2,2.23602e+06
serifos_saic,die_area_um2,2.30592e+06
serifos_saic,excepted_endpoints,1530
serifos_saic,exceptions,16
serifos_saic,hold_slack_ns,0.051237
serifos_saic,max_delays_ns,8.5
serifos_saic,period_ns,8.547
serifos_saic,power_mw,22.2866
serifos_saic,setup_slack_ns,0.221369
serifos_saic,synth_cells,39496
serifos_saic,timed_endpoints,25435
serifos_saic,wire_length_um,2.5026e+06
serifos_saic_eco,bench_burst_cycles,10609
serifos_saic_eco,cell_area_um2,834782
serifos_saic_eco,core_area_um2,2.23602e+06
serifos_saic_eco,die_area_um2,2.30592e+06
serifos_saic_eco,excepted_endpoints,1546
serifos_saic_eco,exceptions,16
serifos_saic_eco,hold_slack_ns,0.051237
serifos_saic_eco,max_delays_ns,8.5
serifos_saic_eco,period_ns,8.547
serifos_saic_eco,power_mw,22.3044
serifos_saic_eco,setup_slack_ns,0.22137
serifos_saic_eco,synth_cells,39422
serifos_saic_eco,timed_endpoints,25467
serifos_saic_eco,wire_length_um,2.50474e+06
