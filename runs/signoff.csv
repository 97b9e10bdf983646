name,figure,value
carrier_recovery,bench_cycles,435748
carrier_recovery,bench_throughput_msps,550
carrier_recovery,cell_area_um2,12908.2
carrier_recovery,core_area_um2,42662.8
carrier_recovery,die_area_um2,43782
carrier_recovery,excepted_endpoints,0
carrier_recovery,exceptions,2
carrier_recovery,hold_slack_ns,0.005224
carrier_recovery,period_ns,0.909
carrier_recovery,power_mw,74.1414
carrier_recovery,setup_slack_ns,0.019121
carrier_recovery,synth_cells,74647
carrier_recovery,timed_endpoints,71076
carrier_recovery,wire_length_um,732956
carrier_recovery_eco1,bench_cycles,435748
carrier_recovery_eco1,bench_throughput_msps,550
carrier_recovery_eco1,cell_area_um2,12557.5
carrier_recovery_eco1,core_area_um2,42662.8
carrier_recovery_eco1,die_area_um2,43782
carrier_recovery_eco1,excepted_endpoints,0
carrier_recovery_eco1,exceptions,2
carrier_recovery_eco1,hold_slack_ns,0.009113
carrier_recovery_eco1,period_ns,0.909
carrier_recovery_eco1,power_mw,73.8418
carrier_recovery_eco1,setup_slack_ns,0.018461
carrier_recovery_eco1,synth_cells,74647
carrier_recovery_eco1,timed_endpoints,70844
carrier_recovery_eco1,wire_length_um,695701
