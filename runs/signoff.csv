name,figure,value
aoede_mod,bench_core_cycles_per_sample,12
aoede_mod,bench_uc_cycles_per_sample,4
aoede_mod,cell_area_um2,1.21036e+06
aoede_mod,core_area_um2,5.56594e+06
aoede_mod,die_area_um2,5.65751e+06
aoede_mod,excepted_endpoints,146
aoede_mod,exceptions,17
aoede_mod,hold_slack_ns,0.066118
aoede_mod,max_delays_ns,9.708
aoede_mod,period_ns,9.708
aoede_mod,power_mw,34.579
aoede_mod,setup_slack_ns,0.2971
aoede_mod,synth_cells,123518
aoede_mod,timed_endpoints,38988
aoede_mod,wire_length_um,4.02117e+06
aoede_mod_eco1,bench_core_cycles_per_sample,12
aoede_mod_eco1,bench_uc_cycles_per_sample,4
aoede_mod_eco1,cell_area_um2,1.20944e+06
aoede_mod_eco1,core_area_um2,5.56594e+06
aoede_mod_eco1,die_area_um2,5.65751e+06
aoede_mod_eco1,excepted_endpoints,146
aoede_mod_eco1,exceptions,17
aoede_mod_eco1,hold_slack_ns,0.059952
aoede_mod_eco1,max_delays_ns,9.708
aoede_mod_eco1,period_ns,9.708
aoede_mod_eco1,power_mw,34.7279
aoede_mod_eco1,setup_slack_ns,0.139588
aoede_mod_eco1,synth_cells,123530
aoede_mod_eco1,timed_endpoints,38909
aoede_mod_eco1,wire_length_um,4.13092e+06
