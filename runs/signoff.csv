name,figure,value
blenheim_dpc,bench_band_cycles,8501
blenheim_dpc,bench_idle_end_ns,17169
blenheim_dpc,bench_idle_start_ns,11716
blenheim_dpc,bench_pipeline_latency_cycles,11
blenheim_dpc,bench_quarter_end_ns,26622
blenheim_dpc,bench_quarter_start_ns,13578
blenheim_dpc,bench_stripe_start_cycles,785
blenheim_dpc,bench_swap_cycles,273
blenheim_dpc,bench_workload_end_ns,120734
blenheim_dpc,bench_workload_start_ns,28755
blenheim_dpc,cell_area_um2,8477.51
blenheim_dpc,core_area_um2,26301.2
blenheim_dpc,die_area_um2,27655.5
blenheim_dpc,excepted_endpoints,324
blenheim_dpc,exceptions,10
blenheim_dpc,hold_slack_ns,0.008506
blenheim_dpc,max_delays_ns,0.9
blenheim_dpc,period_ns,0.909
blenheim_dpc,power_mw,79.3356
blenheim_dpc,setup_slack_ns,0.029385
blenheim_dpc,synth_cells,39152
blenheim_dpc,timed_endpoints,50584
blenheim_dpc,wire_length_um,398649
blenheim_dpc-memory_gating,bench_band_cycles,8501
blenheim_dpc-memory_gating,bench_idle_end_ns,17169
blenheim_dpc-memory_gating,bench_idle_start_ns,11716
blenheim_dpc-memory_gating,bench_pipeline_latency_cycles,11
blenheim_dpc-memory_gating,bench_quarter_end_ns,26622
blenheim_dpc-memory_gating,bench_quarter_start_ns,13578
blenheim_dpc-memory_gating,bench_stripe_start_cycles,785
blenheim_dpc-memory_gating,bench_swap_cycles,273
blenheim_dpc-memory_gating,bench_workload_end_ns,120734
blenheim_dpc-memory_gating,bench_workload_start_ns,28755
blenheim_dpc-memory_gating,cell_area_um2,8480.57
blenheim_dpc-memory_gating,core_area_um2,26301.2
blenheim_dpc-memory_gating,die_area_um2,27655.5
blenheim_dpc-memory_gating,excepted_endpoints,324
blenheim_dpc-memory_gating,exceptions,10
blenheim_dpc-memory_gating,hold_slack_ns,0.006765
blenheim_dpc-memory_gating,max_delays_ns,0.9
blenheim_dpc-memory_gating,period_ns,0.909
blenheim_dpc-memory_gating,power_mw,57.5162
blenheim_dpc-memory_gating,setup_slack_ns,0.029385
blenheim_dpc-memory_gating,synth_cells,39145
blenheim_dpc-memory_gating,timed_endpoints,50612
blenheim_dpc-memory_gating,wire_length_um,398795
blenheim_dpc-reset_read,bench_band_cycles,8501
blenheim_dpc-reset_read,bench_idle_end_ns,17169
blenheim_dpc-reset_read,bench_idle_start_ns,11716
blenheim_dpc-reset_read,bench_pipeline_latency_cycles,11
blenheim_dpc-reset_read,bench_quarter_end_ns,26622
blenheim_dpc-reset_read,bench_quarter_start_ns,13578
blenheim_dpc-reset_read,bench_stripe_start_cycles,785
blenheim_dpc-reset_read,bench_swap_cycles,273
blenheim_dpc-reset_read,bench_workload_end_ns,120734
blenheim_dpc-reset_read,bench_workload_start_ns,28755
blenheim_dpc-reset_read,cell_area_um2,8480.57
blenheim_dpc-reset_read,core_area_um2,26301.2
blenheim_dpc-reset_read,die_area_um2,27655.5
blenheim_dpc-reset_read,excepted_endpoints,324
blenheim_dpc-reset_read,exceptions,10
blenheim_dpc-reset_read,hold_slack_ns,0.006766
blenheim_dpc-reset_read,max_delays_ns,0.9
blenheim_dpc-reset_read,period_ns,0.909
blenheim_dpc-reset_read,power_mw,57.5162
blenheim_dpc-reset_read,setup_slack_ns,0.029385
blenheim_dpc-reset_read,synth_cells,39151
blenheim_dpc-reset_read,timed_endpoints,50612
blenheim_dpc-reset_read,wire_length_um,398853
blenheim_dpc_1200,bench_band_cycles,8501
blenheim_dpc_1200,bench_idle_end_ns,16633
blenheim_dpc_1200,bench_idle_start_ns,11636
blenheim_dpc_1200,bench_pipeline_latency_cycles,11
blenheim_dpc_1200,bench_quarter_end_ns,25296
blenheim_dpc_1200,bench_quarter_start_ns,13342
blenheim_dpc_1200,bench_stripe_start_cycles,785
blenheim_dpc_1200,bench_swap_cycles,273
blenheim_dpc_1200,bench_workload_end_ns,112924
blenheim_dpc_1200,bench_workload_start_ns,28635
blenheim_dpc_1200,cell_area_um2,8719.9
blenheim_dpc_1200,core_area_um2,26301.2
blenheim_dpc_1200,die_area_um2,27655.5
blenheim_dpc_1200,excepted_endpoints,324
blenheim_dpc_1200,exceptions,10
blenheim_dpc_1200,hold_slack_ns,0.008213
blenheim_dpc_1200,max_delays_ns,0.833
blenheim_dpc_1200,period_ns,0.833
blenheim_dpc_1200,power_mw,64.3311
blenheim_dpc_1200,setup_slack_ns,0.024086
blenheim_dpc_1200,synth_cells,40333
blenheim_dpc_1200,timed_endpoints,52068
blenheim_dpc_1200,wire_length_um,401846
blenheim_dpc_1200-block_id,bench_band_cycles,8501
blenheim_dpc_1200-block_id,bench_idle_end_ns,16633
blenheim_dpc_1200-block_id,bench_idle_start_ns,11636
blenheim_dpc_1200-block_id,bench_pipeline_latency_cycles,11
blenheim_dpc_1200-block_id,bench_quarter_end_ns,25296
blenheim_dpc_1200-block_id,bench_quarter_start_ns,13342
blenheim_dpc_1200-block_id,bench_stripe_start_cycles,785
blenheim_dpc_1200-block_id,bench_swap_cycles,273
blenheim_dpc_1200-block_id,bench_workload_end_ns,112924
blenheim_dpc_1200-block_id,bench_workload_start_ns,28635
blenheim_dpc_1200-block_id,cell_area_um2,8719.9
blenheim_dpc_1200-block_id,core_area_um2,26301.2
blenheim_dpc_1200-block_id,die_area_um2,27655.5
blenheim_dpc_1200-block_id,excepted_endpoints,324
blenheim_dpc_1200-block_id,exceptions,10
blenheim_dpc_1200-block_id,hold_slack_ns,0.00814
blenheim_dpc_1200-block_id,max_delays_ns,0.833
blenheim_dpc_1200-block_id,period_ns,0.833
blenheim_dpc_1200-block_id,power_mw,64.3308
blenheim_dpc_1200-block_id,setup_slack_ns,0.024086
blenheim_dpc_1200-block_id,synth_cells,40601
blenheim_dpc_1200-block_id,timed_endpoints,52068
blenheim_dpc_1200-block_id,wire_length_um,402244
blenheim_dpc_1200-reset_read,bench_band_cycles,8501
blenheim_dpc_1200-reset_read,bench_idle_end_ns,16633
blenheim_dpc_1200-reset_read,bench_idle_start_ns,11636
blenheim_dpc_1200-reset_read,bench_pipeline_latency_cycles,11
blenheim_dpc_1200-reset_read,bench_quarter_end_ns,25296
blenheim_dpc_1200-reset_read,bench_quarter_start_ns,13342
blenheim_dpc_1200-reset_read,bench_stripe_start_cycles,785
blenheim_dpc_1200-reset_read,bench_swap_cycles,273
blenheim_dpc_1200-reset_read,bench_workload_end_ns,112924
blenheim_dpc_1200-reset_read,bench_workload_start_ns,28635
blenheim_dpc_1200-reset_read,cell_area_um2,8719.9
blenheim_dpc_1200-reset_read,core_area_um2,26301.2
blenheim_dpc_1200-reset_read,die_area_um2,27655.5
blenheim_dpc_1200-reset_read,excepted_endpoints,324
blenheim_dpc_1200-reset_read,exceptions,10
blenheim_dpc_1200-reset_read,hold_slack_ns,0.00814
blenheim_dpc_1200-reset_read,max_delays_ns,0.833
blenheim_dpc_1200-reset_read,period_ns,0.833
blenheim_dpc_1200-reset_read,power_mw,64.3308
blenheim_dpc_1200-reset_read,setup_slack_ns,0.024086
blenheim_dpc_1200-reset_read,synth_cells,40599
blenheim_dpc_1200-reset_read,timed_endpoints,52068
blenheim_dpc_1200-reset_read,wire_length_um,402279
blenheim_dpc_compact,bench_band_cycles,8501
blenheim_dpc_compact,bench_idle_end_ns,17169
blenheim_dpc_compact,bench_idle_start_ns,11716
blenheim_dpc_compact,bench_pipeline_latency_cycles,11
blenheim_dpc_compact,bench_quarter_end_ns,26622
blenheim_dpc_compact,bench_quarter_start_ns,13578
blenheim_dpc_compact,bench_stripe_start_cycles,785
blenheim_dpc_compact,bench_swap_cycles,273
blenheim_dpc_compact,bench_workload_end_ns,120734
blenheim_dpc_compact,bench_workload_start_ns,28755
blenheim_dpc_compact,cell_area_um2,8928.56
blenheim_dpc_compact,core_area_um2,22192.4
blenheim_dpc_compact,die_area_um2,23437.9
blenheim_dpc_compact,excepted_endpoints,324
blenheim_dpc_compact,exceptions,10
blenheim_dpc_compact,hold_slack_ns,0.006556
blenheim_dpc_compact,max_delays_ns,0.9
blenheim_dpc_compact,period_ns,0.909
blenheim_dpc_compact,power_mw,59.5651
blenheim_dpc_compact,setup_slack_ns,0.035821
blenheim_dpc_compact,synth_cells,40472
blenheim_dpc_compact,timed_endpoints,52068
blenheim_dpc_compact,wire_length_um,431601
