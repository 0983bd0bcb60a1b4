name,figure,value
hcfar,bench_cycles_per_kpixel,4000
hcfar,bench_labeler_stalls,0
hcfar,cell_area_um2,30485.5
hcfar,core_area_um2,276224
hcfar,die_area_um2,9.97832e+06
hcfar,excepted_endpoints,2156
hcfar,exceptions,12
hcfar,hold_slack_ns,0.082988
hcfar,max_delays_ns,47.843
hcfar,period_ns,7.843
hcfar,power_mw,192.959
hcfar,setup_slack_ns,0.182456
hcfar,synth_cells,1544
hcfar,timed_endpoints,3236
hcfar,wire_length_um,172313
hcfar_det,bench_cycles_per_kpixel,4000
hcfar_det,bench_labeler_stalls,0
hcfar_det,cell_area_um2,2.06636e+06
hcfar_det,core_area_um2,9.00713e+06
hcfar_det,die_area_um2,9.10039e+06
hcfar_det,excepted_endpoints,5498
hcfar_det,exceptions,10
hcfar_det,hold_slack_ns,0.063081
hcfar_det,max_delays_ns,47.843
hcfar_det,period_ns,7.843
hcfar_det,power_mw,192.21
hcfar_det,setup_slack_ns,0.120775
hcfar_det,synth_cells,102761
hcfar_det,timed_endpoints,83491
hcfar_det,wire_length_um,8.11912e+06
