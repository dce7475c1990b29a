name,figure,value
uop_bank,bench_fills_per_cycle,1
uop_bank,bench_power_from_ns,259.8
uop_bank,bench_power_to_ns,927
uop_bank,bench_redirect_latency_cycles,5
uop_bank,bench_windows_lost_per_conflict,1
uop_bank,bench_windows_per_cycle,2
uop_bank,cell_area_um2,3429.62
uop_bank,core_area_um2,16694.7
uop_bank,die_area_um2,17269.3
uop_bank,excepted_endpoints,0
uop_bank,exceptions,7
uop_bank,hold_slack_ns,0.003176
uop_bank,period_ns,1.111
uop_bank,power_mw,42.9549
uop_bank,setup_slack_ns,-0.004727
uop_bank,synth_cells,16301
uop_bank,timed_endpoints,31396
uop_bank,wire_length_um,219365
