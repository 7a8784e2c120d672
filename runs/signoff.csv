name,figure,value
itchen_pdec,bench_cycles_n512,2400
itchen_pdec,cell_area_um2,11134.8
itchen_pdec,core_area_um2,28665.4
itchen_pdec,die_area_um2,30485
itchen_pdec,excepted_endpoints,72
itchen_pdec,exceptions,14
itchen_pdec,hold_slack_ns,0.008397
itchen_pdec,max_delays_ns,11.25
itchen_pdec,period_ns,1.25
itchen_pdec,power_mw,77.6751
itchen_pdec,setup_slack_ns,0.011547
itchen_pdec,synth_cells,83253
itchen_pdec,timed_endpoints,28419
itchen_pdec,wire_length_um,652188
itchen_pdec_eco,bench_cycles_n512,2400
itchen_pdec_eco,cell_area_um2,11249.8
itchen_pdec_eco,core_area_um2,28665.4
itchen_pdec_eco,die_area_um2,30485
itchen_pdec_eco,eco_moved_or_removed_pct,0.307839
itchen_pdec_eco,excepted_endpoints,72
itchen_pdec_eco,exceptions,14
itchen_pdec_eco,hold_slack_ns,0.009785
itchen_pdec_eco,max_delays_ns,11.25
itchen_pdec_eco,period_ns,1.25
itchen_pdec_eco,power_mw,77.898
itchen_pdec_eco,setup_slack_ns,0.013535
itchen_pdec_eco,synth_cells,83253
itchen_pdec_eco,timed_endpoints,28419
itchen_pdec_eco,wire_length_um,655827
