name,figure,value
serifos_saic,bench_burst_cycles,10609
serifos_saic,cell_area_um2,855223
serifos_saic,core_area_um2,2.23602e+06
serifos_saic,die_area_um2,2.30592e+06
serifos_saic,excepted_endpoints,1544
serifos_saic,exceptions,16
serifos_saic,hold_slack_ns,0.056217
serifos_saic,max_delays_ns,8.5
serifos_saic,period_ns,8.547
serifos_saic,power_mw,23.4673
serifos_saic,setup_slack_ns,0.062735
serifos_saic,synth_cells,39422
serifos_saic,timed_endpoints,25754
serifos_saic,wire_length_um,2.53131e+06
