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
uci_sd_eco1,bench_engine_interval_cycles,1042
uci_sd_eco1,cell_area_um2,10900.4
uci_sd_eco1,core_area_um2,36774.3
uci_sd_eco1,die_area_um2,37630.9
uci_sd_eco1,die_aspect_ratio,1.6
uci_sd_eco1,excepted_endpoints,360
uci_sd_eco1,exceptions,9
uci_sd_eco1,hold_slack_ns,0.005276
uci_sd_eco1,max_delays_ns,1.01725
uci_sd_eco1,period_ns,1.01725
uci_sd_eco1,power_mw,43.441
uci_sd_eco1,setup_slack_ns,0.01752
uci_sd_eco1,synth_cells,62697
uci_sd_eco1,timed_endpoints,56232
uci_sd_eco1,wire_length_um,628555
