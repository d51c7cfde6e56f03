name,figure,value
mde_slice,bench_frame_cycles,8034
mde_slice,bench_solver_multipliers,6
mde_slice,cell_area_um2,12035.1
mde_slice,core_area_um2,43282.4
mde_slice,die_area_um2,43409.9
mde_slice,excepted_endpoints,1104
mde_slice,exceptions,8
mde_slice,hold_slack_ns,0.005542
mde_slice,max_delays_ns,0.8888
mde_slice,period_ns,0.8888
mde_slice,power_mw,83.885
mde_slice,setup_slack_ns,0.006136
mde_slice,synth_cells,74049
mde_slice,timed_endpoints,51418
mde_slice,wire_length_um,914722
vellum_mde,bench_frame_cycles,8034
vellum_mde,bench_solver_multipliers,6
vellum_mde,cell_area_um2,3778.16
vellum_mde,core_area_um2,194736
vellum_mde,die_area_um2,195007
vellum_mde,excepted_endpoints,472
vellum_mde,exceptions,12
vellum_mde,frame_multiplier_cycles,48204
vellum_mde,hold_slack_ns,0.002091
vellum_mde,max_delays_ns,4.8888
vellum_mde,period_ns,0.8888
vellum_mde,power_mw,342.639
vellum_mde,setup_slack_ns,0.057507
vellum_mde,synth_cells,18870
vellum_mde,timed_endpoints,20840
vellum_mde,wire_length_um,487798
