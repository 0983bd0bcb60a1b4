name,figure,value
hcfar,bench_cycles_per_kpixel,4000
hcfar,bench_labeler_stalls,0
hcfar,cell_area_um2,32749.9
hcfar,core_area_um2,247956
hcfar,die_area_um2,8.10242e+06
hcfar,excepted_endpoints,1970
hcfar,exceptions,12
hcfar,hold_slack_ns,0.073109
hcfar,max_delays_ns,47.843
hcfar,period_ns,7.843
hcfar,power_mw,182.039
hcfar,setup_slack_ns,0.52979
hcfar,synth_cells,1419
hcfar,timed_endpoints,3193
hcfar,wire_length_um,149984
hcfar_det,bench_cycles_per_kpixel,4000
hcfar_det,bench_labeler_stalls,0
hcfar_det,cell_area_um2,2.1961e+06
hcfar_det,core_area_um2,7.23002e+06
hcfar_det,die_area_um2,7.31363e+06
hcfar_det,excepted_endpoints,6382
hcfar_det,exceptions,10
hcfar_det,hold_slack_ns,0.068108
hcfar_det,max_delays_ns,47.843
hcfar_det,period_ns,7.843
hcfar_det,power_mw,181.718
hcfar_det,setup_slack_ns,0.177126
hcfar_det,synth_cells,104348
hcfar_det,timed_endpoints,86219
hcfar_det,wire_length_um,8.40154e+06
