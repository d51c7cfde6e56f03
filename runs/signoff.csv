name,figure,value
mde_slice,bench_frame_cycles,8034
mde_slice,bench_solver_multipliers,6
mde_slice,cell_area_um2,12096.9
mde_slice,core_area_um2,43282.4
mde_slice,die_area_um2,43409.9
mde_slice,excepted_endpoints,1120
mde_slice,exceptions,8
mde_slice,hold_slack_ns,0.003153
mde_slice,max_delays_ns,0.8888
mde_slice,period_ns,0.8888
mde_slice,power_mw,83.7781
mde_slice,setup_slack_ns,-0.020866
mde_slice,synth_cells,73978
mde_slice,timed_endpoints,51418
mde_slice,wire_length_um,907450
