name,figure,value
vdec,bench_cycles,73673
vdec,bench_idle_end_ns,917841
vdec,bench_idle_start_ns,912841
vdec,bench_load_end_ns,911841
vdec,bench_load_start_ns,343678
vdec,bench_throughput_msps,144.18
vdec,cell_area_um2,1.05069e+06
vdec,core_area_um2,7.48135e+06
vdec,die_area_um2,7.59989e+06
vdec,excepted_endpoints,4720
vdec,exceptions,18
vdec,hold_slack_ns,-0.013452
vdec,max_delays_ns,102.5
vdec,period_ns,12.5
vdec,power_mw,141.908
vdec,setup_slack_ns,-0.144366
vdec,synth_cells,105550
vdec,timed_endpoints,68129
vdec,wire_length_um,5.55184e+06
