name,figure,value
vdec,bench_cycles,73673
vdec,bench_idle_end_ns,917841
vdec,bench_idle_start_ns,912841
vdec,bench_load_end_ns,911841
vdec,bench_load_start_ns,343678
vdec,bench_throughput_msps,144.18
vdec,cell_area_um2,1.11181e+06
vdec,core_area_um2,7.48135e+06
vdec,die_area_um2,7.59989e+06
vdec,excepted_endpoints,4684
vdec,exceptions,18
vdec,hold_slack_ns,-0.007513
vdec,max_delays_ns,102.5
vdec,period_ns,12.5
vdec,power_mw,145.877
vdec,setup_slack_ns,-0.065429
vdec,synth_cells,105550
vdec,timed_endpoints,67955
vdec,wire_length_um,5.82857e+06
