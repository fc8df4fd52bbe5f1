name,figure,value
hibiscus_oam-base,bench_ccm_per_kcycle,841
hibiscus_oam-base,bench_ccm_three_bank_per_kcycle,748
hibiscus_oam-base,bench_cycles,113163
hibiscus_oam-base,bench_port_down_cycles,8
hibiscus_oam-base,bench_walk_per_kcycle,1000
hibiscus_oam-base,cell_area_um2,18476.5
hibiscus_oam-base,core_area_um2,52956.4
hibiscus_oam-base,die_area_um2,55020.4
hibiscus_oam-base,excepted_endpoints,336
hibiscus_oam-base,exceptions,9
hibiscus_oam-base,hold_slack_ns,0.009317
hibiscus_oam-base,max_delays_ns,1.25
hibiscus_oam-base,period_ns,1.25
hibiscus_oam-base,power_mw,124.692
hibiscus_oam-base,setup_slack_ns,0.02281
hibiscus_oam-base,synth_cells,84346
hibiscus_oam-base,timed_endpoints,91748
hibiscus_oam-base,wire_length_um,1.67622e+06
hibiscus_oam-eco,bench_ccm_per_kcycle,841
hibiscus_oam-eco,bench_ccm_three_bank_per_kcycle,748
hibiscus_oam-eco,bench_cycles,113163
hibiscus_oam-eco,bench_port_down_cycles,8
hibiscus_oam-eco,bench_walk_per_kcycle,1000
hibiscus_oam-eco,cell_area_um2,18478.7
hibiscus_oam-eco,core_area_um2,52956.4
hibiscus_oam-eco,die_area_um2,55020.4
hibiscus_oam-eco,eco_cells,117
hibiscus_oam-eco,excepted_endpoints,336
hibiscus_oam-eco,exceptions,9
hibiscus_oam-eco,hold_slack_ns,0.009132
hibiscus_oam-eco,max_delays_ns,1.25
hibiscus_oam-eco,period_ns,1.25
hibiscus_oam-eco,power_mw,124.697
hibiscus_oam-eco,setup_slack_ns,0.019537
hibiscus_oam-eco,synth_cells,84463
hibiscus_oam-eco,timed_endpoints,91780
hibiscus_oam-eco,wire_length_um,1.67423e+06
