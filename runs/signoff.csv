name,figure,value
ksp_slice,bench_cycles_per_pencil,99.2
ksp_slice,cell_area_um2,13390.8
ksp_slice,core_area_um2,39305.1
ksp_slice,die_area_um2,40190.5
ksp_slice,excepted_endpoints,13516
ksp_slice,exceptions,20
ksp_slice,hold_slack_ns,0.010032
ksp_slice,max_delays_ns,12.176
ksp_slice,period_ns,1.176
ksp_slice,power_mw,100.08
ksp_slice,setup_slack_ns,0.027194
ksp_slice,synth_cells,85474
ksp_slice,timed_endpoints,61519
ksp_slice,wire_length_um,821826
