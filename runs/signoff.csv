name,figure,value
imphal_cfi,bench_gate_cycles,613
imphal_cfi,bench_lanes,3
imphal_cfi,cell_area_um2,12940.3
imphal_cfi,core_area_um2,29392.8
imphal_cfi,die_area_um2,30184.2
imphal_cfi,excepted_endpoints,3436
imphal_cfi,exceptions,20
imphal_cfi,gate_interval_product,1836
imphal_cfi,hold_slack_ns,0.010403
imphal_cfi,max_delays_ns,0.9
imphal_cfi,period_ns,0.9
imphal_cfi,power_mw,128.063
imphal_cfi,setup_slack_ns,0.024077
imphal_cfi,synth_cells,83249
imphal_cfi,timed_endpoints,50318
imphal_cfi,wire_length_um,531625
imphal_cfi_1200,bench_gate_cycles,613
imphal_cfi_1200,bench_lanes,3
imphal_cfi_1200,cell_area_um2,13563.5
imphal_cfi_1200,core_area_um2,29392.8
imphal_cfi_1200,die_area_um2,30184.2
imphal_cfi_1200,excepted_endpoints,3436
imphal_cfi_1200,exceptions,20
imphal_cfi_1200,gate_interval_product,1836
imphal_cfi_1200,hold_slack_ns,0.009975
imphal_cfi_1200,max_delays_ns,0.833
imphal_cfi_1200,period_ns,0.833
imphal_cfi_1200,power_mw,138.465
imphal_cfi_1200,setup_slack_ns,0.014818
imphal_cfi_1200,synth_cells,85100
imphal_cfi_1200,timed_endpoints,50318
imphal_cfi_1200,wire_length_um,553663
imphal_cfi_1200_eco,bench_gate_cycles,613
imphal_cfi_1200_eco,bench_lanes,3
imphal_cfi_1200_eco,cell_area_um2,13563.5
imphal_cfi_1200_eco,core_area_um2,29392.8
imphal_cfi_1200_eco,die_area_um2,30184.2
imphal_cfi_1200_eco,eco_touched_pct,0.0173391
imphal_cfi_1200_eco,excepted_endpoints,3436
imphal_cfi_1200_eco,exceptions,20
imphal_cfi_1200_eco,gate_interval_product,1836
imphal_cfi_1200_eco,hold_slack_ns,0.009975
imphal_cfi_1200_eco,max_delays_ns,0.833
imphal_cfi_1200_eco,period_ns,0.833
imphal_cfi_1200_eco,power_mw,138.466
imphal_cfi_1200_eco,setup_slack_ns,0.016669
imphal_cfi_1200_eco,synth_cells,85100
imphal_cfi_1200_eco,timed_endpoints,50318
imphal_cfi_1200_eco,wire_length_um,559509
imphal_cfi_dense,bench_gate_cycles,613
imphal_cfi_dense,bench_lanes,3
imphal_cfi_dense,cell_area_um2,13058.2
imphal_cfi_dense,core_area_um2,25964.1
imphal_cfi_dense,die_area_um2,26708.2
imphal_cfi_dense,excepted_endpoints,3436
imphal_cfi_dense,exceptions,20
imphal_cfi_dense,gate_interval_product,1836
imphal_cfi_dense,hold_slack_ns,0.010728
imphal_cfi_dense,max_delays_ns,0.9
imphal_cfi_dense,period_ns,0.9
imphal_cfi_dense,power_mw,127.768
imphal_cfi_dense,setup_slack_ns,0.021494
imphal_cfi_dense,synth_cells,80788
imphal_cfi_dense,timed_endpoints,50318
imphal_cfi_dense,wire_length_um,529112
imphal_cfi_eco,bench_gate_cycles,613
imphal_cfi_eco,bench_lanes,3
imphal_cfi_eco,cell_area_um2,12940.3
imphal_cfi_eco,core_area_um2,29392.8
imphal_cfi_eco,die_area_um2,30184.2
imphal_cfi_eco,eco_touched_pct,0
imphal_cfi_eco,excepted_endpoints,3436
imphal_cfi_eco,exceptions,20
imphal_cfi_eco,gate_interval_product,1836
imphal_cfi_eco,hold_slack_ns,0.010403
imphal_cfi_eco,max_delays_ns,0.9
imphal_cfi_eco,period_ns,0.9
imphal_cfi_eco,power_mw,128.064
imphal_cfi_eco,setup_slack_ns,0.024077
imphal_cfi_eco,synth_cells,83249
imphal_cfi_eco,timed_endpoints,50318
imphal_cfi_eco,wire_length_um,537497
imphal_cfi_metal,bench_gate_cycles,613
imphal_cfi_metal,bench_lanes,3
imphal_cfi_metal,cell_area_um2,13084.7
imphal_cfi_metal,core_area_um2,29392.8
imphal_cfi_metal,die_area_um2,30184.2
imphal_cfi_metal,excepted_endpoints,3436
imphal_cfi_metal,exceptions,20
imphal_cfi_metal,gate_interval_product,1836
imphal_cfi_metal,hold_slack_ns,0.009004
imphal_cfi_metal,max_delays_ns,0.9
imphal_cfi_metal,period_ns,0.9
imphal_cfi_metal,power_mw,127.306
imphal_cfi_metal,setup_slack_ns,0.024844
imphal_cfi_metal,synth_cells,80788
imphal_cfi_metal,timed_endpoints,50318
imphal_cfi_metal,wire_length_um,531370
imphal_cfi_spare,bench_gate_cycles,613
imphal_cfi_spare,bench_lanes,3
imphal_cfi_spare,cell_area_um2,13084.7
imphal_cfi_spare,core_area_um2,29392.8
imphal_cfi_spare,die_area_um2,30184.2
imphal_cfi_spare,excepted_endpoints,3436
imphal_cfi_spare,exceptions,20
imphal_cfi_spare,gate_interval_product,1836
imphal_cfi_spare,hold_slack_ns,0.009004
imphal_cfi_spare,max_delays_ns,0.9
imphal_cfi_spare,period_ns,0.9
imphal_cfi_spare,power_mw,127.305
imphal_cfi_spare,setup_slack_ns,0.024844
imphal_cfi_spare,synth_cells,83249
imphal_cfi_spare,timed_endpoints,50318
imphal_cfi_spare,wire_length_um,530481
