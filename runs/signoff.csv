name,figure,value
vdec,bench_cycles,73670
vdec,bench_idle_end_ns,917841
vdec,bench_idle_start_ns,912841
vdec,bench_load_end_ns,911841
vdec,bench_load_start_ns,343678
vdec,bench_throughput_msps,144.18
vdec,cell_area_um2,1.11713e+06
vdec,core_area_um2,7.48135e+06
vdec,die_area_um2,7.59989e+06
vdec,excepted_endpoints,4736
vdec,exceptions,18
vdec,hold_slack_ns,0.04839
vdec,max_delays_ns,102.5
vdec,period_ns,12.5
vdec,power_mw,148.009
vdec,setup_slack_ns,0.051079
vdec,synth_cells,105538
vdec,timed_endpoints,68080
vdec,wire_length_um,5.7639e+06
vdec_eco,bench_cycles,73670
vdec_eco,bench_idle_end_ns,917841
vdec_eco,bench_idle_start_ns,912841
vdec_eco,bench_load_end_ns,911841
vdec_eco,bench_load_start_ns,343678
vdec_eco,bench_throughput_msps,144.18
vdec_eco,cell_area_um2,1.11937e+06
vdec_eco,core_area_um2,7.48135e+06
vdec_eco,die_area_um2,7.59989e+06
vdec_eco,eco_cells,204
vdec_eco,excepted_endpoints,4740
vdec_eco,exceptions,18
vdec_eco,hold_slack_ns,0.049968
vdec_eco,max_delays_ns,102.5
vdec_eco,period_ns,12.5
vdec_eco,power_mw,148.117
vdec_eco,setup_slack_ns,-0.13614
vdec_eco,synth_cells,105865
vdec_eco,timed_endpoints,68105
vdec_eco,wire_length_um,5.80055e+06
