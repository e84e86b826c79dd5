name,figure,value
glu,bench_cycles_per_100_tiles,334.6
glu,bench_latency_cycles,29
glu,bench_peak_cycles_per_100_tiles,400
glu,bench_window_end_ns,3946.9
glu,bench_window_start_ns,1217.9
glu,cell_area_um2,2926.35
glu,core_area_um2,34058.2
glu,die_area_um2,89280.7
glu,excepted_endpoints,598
glu,exceptions,16
glu,hold_slack_ns,0.012541
glu,max_delays_ns,1
glu,period_ns,1.0667
glu,power_mw,177.325
glu,setup_slack_ns,0.088935
glu,synth_cells,8820
glu,timed_endpoints,24632
glu,wire_length_um,347505
glu_8533,bench_cycles_per_100_tiles,336.3
glu_8533,bench_latency_cycles,29
glu_8533,bench_peak_cycles_per_100_tiles,400
glu_8533,bench_window_end_ns,3472
glu_8533,bench_window_start_ns,1070.7
glu_8533,cell_area_um2,2939.15
glu_8533,core_area_um2,34058.2
glu_8533,die_area_um2,89280.7
glu_8533,excepted_endpoints,604
glu_8533,exceptions,16
glu_8533,hold_slack_ns,0.013368
glu_8533,max_delays_ns,0.9375
glu_8533,period_ns,0.9375
glu_8533,power_mw,201.317
glu_8533,setup_slack_ns,0.044071
glu_8533,synth_cells,8850
glu_8533,timed_endpoints,24668
glu_8533,wire_length_um,355892
glu_eco1,bench_cycles_per_100_tiles,336.8
glu_eco1,bench_latency_cycles,29
glu_eco1,bench_peak_cycles_per_100_tiles,400
glu_eco1,bench_window_end_ns,3945.8
glu_eco1,bench_window_start_ns,1216.8
glu_eco1,cell_area_um2,2929.78
glu_eco1,core_area_um2,34058.2
glu_eco1,die_area_um2,89280.7
glu_eco1,excepted_endpoints,598
glu_eco1,exceptions,16
glu_eco1,hold_slack_ns,0.012509
glu_eco1,max_delays_ns,1
glu_eco1,period_ns,1.0667
glu_eco1,power_mw,177.324
glu_eco1,setup_slack_ns,0.088935
glu_eco1,synth_cells,8827
glu_eco1,timed_endpoints,24644
glu_eco1,wire_length_um,347867
loader,bench_cycles_per_100_tiles,334.6
loader,bench_latency_cycles,29
loader,bench_peak_cycles_per_100_tiles,400
loader,bench_window_end_ns,3946.9
loader,bench_window_start_ns,1217.9
loader,cell_area_um2,3617.9
loader,core_area_um2,5456.13
loader,die_area_um2,5617.38
loader,excepted_endpoints,0
loader,exceptions,4
loader,hold_slack_ns,0.010686
loader,period_ns,1.0667
loader,power_mw,4.27701
loader,setup_slack_ns,0.038485
loader,synth_cells,15206
loader,timed_endpoints,23766
loader,wire_length_um,149303
loader_8533,bench_cycles_per_100_tiles,336.3
loader_8533,bench_latency_cycles,29
loader_8533,bench_peak_cycles_per_100_tiles,400
loader_8533,bench_window_end_ns,3472
loader_8533,bench_window_start_ns,1070.7
loader_8533,cell_area_um2,3648.82
loader_8533,core_area_um2,5456.13
loader_8533,die_area_um2,5617.38
loader_8533,excepted_endpoints,0
loader_8533,exceptions,4
loader_8533,hold_slack_ns,0.010823
loader_8533,period_ns,0.9375
loader_8533,power_mw,4.849
loader_8533,setup_slack_ns,0.039574
loader_8533,synth_cells,15232
loader_8533,timed_endpoints,23766
loader_8533,wire_length_um,152665
smem,bench_cycles_per_100_tiles,334.6
smem,bench_latency_cycles,29
smem,bench_peak_cycles_per_100_tiles,400
smem,bench_window_end_ns,3946.9
smem,bench_window_start_ns,1217.9
smem,cell_area_um2,6210.86
smem,core_area_um2,53538.4
smem,die_area_um2,54083
smem,excepted_endpoints,0
smem,exceptions,4
smem,hold_slack_ns,0.013887
smem,period_ns,1.0667
smem,power_mw,142.22
smem,setup_slack_ns,0.102564
smem,synth_cells,34087
smem,timed_endpoints,30606
smem,wire_length_um,850055
smem_8533,bench_cycles_per_100_tiles,336.3
smem_8533,bench_latency_cycles,29
smem_8533,bench_peak_cycles_per_100_tiles,400
smem_8533,bench_window_end_ns,3472
smem_8533,bench_window_start_ns,1070.7
smem_8533,cell_area_um2,6209.17
smem_8533,core_area_um2,53538.4
smem_8533,die_area_um2,54083
smem_8533,excepted_endpoints,0
smem_8533,exceptions,4
smem_8533,hold_slack_ns,0.014303
smem_8533,period_ns,0.9375
smem_8533,power_mw,161.334
smem_8533,setup_slack_ns,0.048825
smem_8533,synth_cells,33917
smem_8533,timed_endpoints,30606
smem_8533,wire_length_um,850162
