name,figure,value
ddp,bench_cycles,137288
ddp,bench_lanes,2
ddp,bench_reload_slice1_voxels_per_cycle,1.294
ddp,bench_reload_slice2_voxels_per_cycle,1.288
ddp,bench_reload_slice3_voxels_per_cycle,1.193
ddp,bench_stream_end_ns,137238
ddp,bench_stream_start_ns,5520
ddp,bench_voxels_per_cycle,1.99
ddp,cell_area_um2,8194.66
ddp,core_area_um2,120908
ddp,die_area_um2,121278
ddp,excepted_endpoints,1030
ddp,exceptions,8
ddp,hold_slack_ns,0.006125
ddp,max_delays_ns,1
ddp,period_ns,1
ddp,power_mw,162.999
ddp,setup_slack_ns,0.098219
ddp,synth_cells,41152
ddp,timed_endpoints,58794
ddp,voxel_rate_margin,0.39
ddp,wire_length_um,415139
ddp_tile,bench_cycles,137288
ddp_tile,bench_lanes,2
ddp_tile,bench_reload_slice1_voxels_per_cycle,1.294
ddp_tile,bench_reload_slice2_voxels_per_cycle,1.288
ddp_tile,bench_reload_slice3_voxels_per_cycle,1.193
ddp_tile,bench_stream_end_ns,137238
ddp_tile,bench_stream_start_ns,5520
ddp_tile,bench_voxels_per_cycle,1.99
ddp_tile,cell_area_um2,2765.52
ddp_tile,core_area_um2,4441.65
ddp_tile,die_area_um2,4735.58
ddp_tile,excepted_endpoints,0
ddp_tile,exceptions,2
ddp_tile,hold_slack_ns,0.011884
ddp_tile,period_ns,1
ddp_tile,power_mw,10.1296
ddp_tile,setup_slack_ns,0.067638
ddp_tile,synth_cells,16633
ddp_tile,timed_endpoints,16446
ddp_tile,wire_length_um,68088.1
