name,figure,value
uci_sd,bench_engine_interval_cycles,1042
uci_sd,cell_area_um2,10804
uci_sd,core_area_um2,38095.8
uci_sd,die_area_um2,38967.6
uci_sd,die_aspect_ratio,1.6
uci_sd,excepted_endpoints,360
uci_sd,exceptions,9
uci_sd,hold_slack_ns,-0.000977
uci_sd,max_delays_ns,1.01725
uci_sd,period_ns,1.01725
uci_sd,power_mw,43.0405
uci_sd,setup_slack_ns,0.006619
uci_sd,synth_cells,62602
uci_sd,timed_endpoints,56034
uci_sd,wire_length_um,655453
