name,figure,value
uci_sd,bench_engine_interval_cycles,1042
uci_sd,cell_area_um2,10900.4
uci_sd,core_area_um2,36774.3
uci_sd,die_area_um2,37630.9
uci_sd,die_aspect_ratio,1.6
uci_sd,excepted_endpoints,360
uci_sd,exceptions,9
uci_sd,hold_slack_ns,0.005032
uci_sd,max_delays_ns,1.01725
uci_sd,period_ns,1.01725
uci_sd,power_mw,43.5018
uci_sd,setup_slack_ns,0.018664
uci_sd,synth_cells,62610
uci_sd,timed_endpoints,56232
uci_sd,wire_length_um,626363
