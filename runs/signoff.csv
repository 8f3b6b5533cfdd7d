name,figure,value
serifos_saic,bench_burst_cycles,10739
serifos_saic,cell_area_um2,885932
serifos_saic,core_area_um2,2.23602e+06
serifos_saic,die_area_um2,2.30592e+06
serifos_saic,excepted_endpoints,1578
serifos_saic,exceptions,16
serifos_saic,hold_slack_ns,0.061951
serifos_saic,max_delays_ns,8.5
serifos_saic,period_ns,8.547
serifos_saic,power_mw,21.316
serifos_saic,setup_slack_ns,0.260823
serifos_saic,synth_cells,40468
serifos_saic,timed_endpoints,26288
serifos_saic,wire_length_um,2.63278e+06
