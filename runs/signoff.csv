name,figure,value
hacksaw_dbf,bench_idle_end_ns,50583
hacksaw_dbf,bench_idle_start_ns,46948
hacksaw_dbf,bench_region_cycles,149
hacksaw_dbf,bench_workload_end_ns,46491
hacksaw_dbf,bench_workload_start_ns,216
hacksaw_dbf,cell_area_um2,29261
hacksaw_dbf,core_area_um2,91975.8
hacksaw_dbf,die_area_um2,93326.9
hacksaw_dbf,excepted_endpoints,1759
hacksaw_dbf,exceptions,14
hacksaw_dbf,hold_slack_ns,-0.001449
hacksaw_dbf,max_delays_ns,14.909
hacksaw_dbf,period_ns,0.909
hacksaw_dbf,power_mw,130.588
hacksaw_dbf,setup_slack_ns,0.00188
hacksaw_dbf,synth_cells,152146
hacksaw_dbf,timed_endpoints,195131
hacksaw_dbf,wire_length_um,2.73743e+06
