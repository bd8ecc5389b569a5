name,figure,value
hemstitch_rrs,bench_cnp_to_grant_cycles,12
hemstitch_rrs,bench_egress_beats_per_kcycle,1000
hemstitch_rrs,bench_ingress_beats_per_kcycle,1000
hemstitch_rrs,cell_area_um2,32151.7
hemstitch_rrs,core_area_um2,177409
hemstitch_rrs,die_area_um2,181977
hemstitch_rrs,excepted_endpoints,20
hemstitch_rrs,exceptions,14
hemstitch_rrs,hold_slack_ns,0.002596
hemstitch_rrs,max_delays_ns,17.4
hemstitch_rrs,period_ns,1
hemstitch_rrs,power_mw,486.128
hemstitch_rrs,setup_slack_ns,0.036786
hemstitch_rrs,synth_cells,151290
hemstitch_rrs,timed_endpoints,181670
hemstitch_rrs,wire_length_um,3.63117e+06
hemstitch_rrs_b0,bench_cnp_to_grant_cycles,11
hemstitch_rrs_b0,bench_egress_beats_per_kcycle,1000
hemstitch_rrs_b0,bench_ingress_beats_per_kcycle,1000
hemstitch_rrs_b0,cell_area_um2,29785.5
hemstitch_rrs_b0,core_area_um2,173564
hemstitch_rrs_b0,die_area_um2,178080
hemstitch_rrs_b0,eco_changed_pct,0.334883
hemstitch_rrs_b0,excepted_endpoints,20
hemstitch_rrs_b0,exceptions,14
hemstitch_rrs_b0,hold_slack_ns,0.010636
hemstitch_rrs_b0,max_delays_ns,17.352
hemstitch_rrs_b0,period_ns,0.952
hemstitch_rrs_b0,power_mw,492.731
hemstitch_rrs_b0,setup_slack_ns,0.009429
hemstitch_rrs_b0,synth_cells,138073
hemstitch_rrs_b0,timed_endpoints,174822
hemstitch_rrs_b0,wire_length_um,3.25549e+06
