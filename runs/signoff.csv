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
ddp-1200,bench_cycles,137288
ddp-1200,bench_lanes,2
ddp-1200,bench_reload_slice1_voxels_per_cycle,1.294
ddp-1200,bench_reload_slice2_voxels_per_cycle,1.288
ddp-1200,bench_reload_slice3_voxels_per_cycle,1.193
ddp-1200,bench_stream_end_ns,137238
ddp-1200,bench_stream_start_ns,5520
ddp-1200,bench_voxels_per_cycle,1.99
ddp-1200,cell_area_um2,8358.42
ddp-1200,core_area_um2,120908
ddp-1200,die_area_um2,121278
ddp-1200,excepted_endpoints,1030
ddp-1200,exceptions,8
ddp-1200,hold_slack_ns,0.010973
ddp-1200,max_delays_ns,0.833
ddp-1200,period_ns,0.833
ddp-1200,power_mw,190.743
ddp-1200,setup_slack_ns,0.055877
ddp-1200,synth_cells,42619
ddp-1200,timed_endpoints,58794
ddp-1200,voxel_rate_margin,0.39
ddp-1200,wire_length_um,433815
ddp_eco1,bench_cycles,137288
ddp_eco1,bench_lanes,2
ddp_eco1,bench_reload_slice1_voxels_per_cycle,1.294
ddp_eco1,bench_reload_slice2_voxels_per_cycle,1.288
ddp_eco1,bench_reload_slice3_voxels_per_cycle,1.193
ddp_eco1,bench_stream_end_ns,137238
ddp_eco1,bench_stream_start_ns,5520
ddp_eco1,bench_voxels_per_cycle,1.99
ddp_eco1,cell_area_um2,8196.76
ddp_eco1,core_area_um2,120908
ddp_eco1,die_area_um2,121278
ddp_eco1,excepted_endpoints,1030
ddp_eco1,exceptions,8
ddp_eco1,hold_slack_ns,0.006113
ddp_eco1,max_delays_ns,1
ddp_eco1,period_ns,1
ddp_eco1,power_mw,162.999
ddp_eco1,setup_slack_ns,0.098219
ddp_eco1,synth_cells,41373
ddp_eco1,timed_endpoints,58794
ddp_eco1,voxel_rate_margin,0.39
ddp_eco1,wire_length_um,416193
ddp_eco1-1200,bench_cycles,137288
ddp_eco1-1200,bench_lanes,2
ddp_eco1-1200,bench_reload_slice1_voxels_per_cycle,1.294
ddp_eco1-1200,bench_reload_slice2_voxels_per_cycle,1.288
ddp_eco1-1200,bench_reload_slice3_voxels_per_cycle,1.193
ddp_eco1-1200,bench_stream_end_ns,137238
ddp_eco1-1200,bench_stream_start_ns,5520
ddp_eco1-1200,bench_voxels_per_cycle,1.99
ddp_eco1-1200,cell_area_um2,8360.84
ddp_eco1-1200,core_area_um2,120908
ddp_eco1-1200,die_area_um2,121278
ddp_eco1-1200,excepted_endpoints,1030
ddp_eco1-1200,exceptions,8
ddp_eco1-1200,hold_slack_ns,0.010973
ddp_eco1-1200,max_delays_ns,0.833
ddp_eco1-1200,period_ns,0.833
ddp_eco1-1200,power_mw,190.743
ddp_eco1-1200,setup_slack_ns,0.055877
ddp_eco1-1200,synth_cells,42443
ddp_eco1-1200,timed_endpoints,58794
ddp_eco1-1200,voxel_rate_margin,0.39
ddp_eco1-1200,wire_length_um,434797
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
ddp_tile-1200,bench_cycles,137288
ddp_tile-1200,bench_lanes,2
ddp_tile-1200,bench_reload_slice1_voxels_per_cycle,1.294
ddp_tile-1200,bench_reload_slice2_voxels_per_cycle,1.288
ddp_tile-1200,bench_reload_slice3_voxels_per_cycle,1.193
ddp_tile-1200,bench_stream_end_ns,137238
ddp_tile-1200,bench_stream_start_ns,5520
ddp_tile-1200,bench_voxels_per_cycle,1.99
ddp_tile-1200,cell_area_um2,2808.08
ddp_tile-1200,core_area_um2,4441.65
ddp_tile-1200,die_area_um2,4735.58
ddp_tile-1200,excepted_endpoints,0
ddp_tile-1200,exceptions,2
ddp_tile-1200,hold_slack_ns,0.008479
ddp_tile-1200,period_ns,0.833
ddp_tile-1200,power_mw,12.2213
ddp_tile-1200,setup_slack_ns,0.052684
ddp_tile-1200,synth_cells,16936
ddp_tile-1200,timed_endpoints,16446
ddp_tile-1200,wire_length_um,69367.6
