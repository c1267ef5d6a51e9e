name,figure,value
itc_bank,bench_cycles,5497
itc_bank,bench_lookups_per_kcycle,2000
itc_bank,bench_return_sectors_per_kcycle,981.1
itc_bank,cell_area_um2,4058.85
itc_bank,core_area_um2,21041.3
itc_bank,die_area_um2,22340.6
itc_bank,excepted_endpoints,0
itc_bank,exceptions,8
itc_bank,hold_slack_ns,-0.005541
itc_bank,period_ns,1
itc_bank,power_mw,63.8325
itc_bank,setup_slack_ns,-0.027904
itc_bank,synth_cells,21943
itc_bank,timed_endpoints,31829
itc_bank,wire_length_um,321546
itc_top,bench_cycles,5497
itc_top,bench_lookups_per_kcycle,2000
itc_top,bench_return_sectors_per_kcycle,981.1
itc_top,cell_area_um2,9334.22
itc_top,core_area_um2,204446
itc_top,die_area_um2,208658
itc_top,excepted_endpoints,1852
itc_top,exceptions,24
itc_top,hold_slack_ns,-0.012133
itc_top,max_delays_ns,1.5
itc_top,period_ns,1
itc_top,power_mw,52.667
itc_top,setup_slack_ns,-0.06596
itc_top,synth_cells,43888
itc_top,timed_endpoints,81819
itc_top,wire_length_um,1.73606e+06
