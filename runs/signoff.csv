name,figure,value
rmsc,bench_cycles,20729
rmsc,bench_px_per_kcycle,2000
rmsc,cell_area_um2,4816.42
rmsc,core_area_um2,19797.9
rmsc,die_area_um2,21068.1
rmsc,die_aspect,1.6
rmsc,excepted_endpoints,0
rmsc,exceptions,1
rmsc,hold_slack_ns,0.003371
rmsc,period_ns,1
rmsc,power_mw,48.3337
rmsc,setup_slack_ns,0.049067
rmsc,synth_cells,24778
rmsc,timed_endpoints,28479
rmsc,wire_length_um,309673
rmsc_1200,bench_cycles,20729
rmsc_1200,bench_px_per_kcycle,2000
rmsc_1200,cell_area_um2,4857.09
rmsc_1200,core_area_um2,19894.1
rmsc_1200,die_area_um2,21167.4
rmsc_1200,die_aspect,1.6
rmsc_1200,excepted_endpoints,0
rmsc_1200,exceptions,1
rmsc_1200,hold_slack_ns,0.004322
rmsc_1200,period_ns,0.833334
rmsc_1200,power_mw,58.9554
rmsc_1200,setup_slack_ns,0.03764
rmsc_1200,synth_cells,24846
rmsc_1200,timed_endpoints,28479
rmsc_1200,wire_length_um,315745
rmsc_1200_eco,bench_cycles,20729
rmsc_1200_eco,bench_px_per_kcycle,2000
rmsc_1200_eco,cell_area_um2,4888.5
rmsc_1200_eco,core_area_um2,19894.1
rmsc_1200_eco,die_area_um2,21167.4
rmsc_1200_eco,die_aspect,1.6
rmsc_1200_eco,excepted_endpoints,0
rmsc_1200_eco,exceptions,1
rmsc_1200_eco,hold_slack_ns,0.008528
rmsc_1200_eco,period_ns,0.833334
rmsc_1200_eco,power_mw,61.863
rmsc_1200_eco,setup_slack_ns,0.03942
rmsc_1200_eco,synth_cells,25270
rmsc_1200_eco,timed_endpoints,28416
rmsc_1200_eco,wire_length_um,284566
rmsc_eco,bench_cycles,20729
rmsc_eco,bench_px_per_kcycle,2000
rmsc_eco,cell_area_um2,4930.4
rmsc_eco,core_area_um2,19797.9
rmsc_eco,die_area_um2,21068.1
rmsc_eco,die_aspect,1.6
rmsc_eco,excepted_endpoints,0
rmsc_eco,exceptions,1
rmsc_eco,hold_slack_ns,0.007609
rmsc_eco,period_ns,1
rmsc_eco,power_mw,51.9121
rmsc_eco,setup_slack_ns,0.042011
rmsc_eco,synth_cells,24863
rmsc_eco,timed_endpoints,28416
rmsc_eco,wire_length_um,290063
rmsc_k256,bench_cycles,20729
rmsc_k256,bench_px_per_kcycle,2000
rmsc_k256,cell_area_um2,4831.59
rmsc_k256,core_area_um2,19797.9
rmsc_k256,die_area_um2,21068.1
rmsc_k256,die_aspect,1.6
rmsc_k256,excepted_endpoints,0
rmsc_k256,exceptions,1
rmsc_k256,hold_slack_ns,0.003483
rmsc_k256,period_ns,1
rmsc_k256,power_mw,42.6344
rmsc_k256,setup_slack_ns,0.060552
rmsc_k256,synth_cells,24842
rmsc_k256,timed_endpoints,28435
rmsc_k256,wire_length_um,284381
rmsc_l1,bench_cycles,26490
rmsc_l1,bench_px_per_kcycle,1000
rmsc_l1,cell_area_um2,3896.1
rmsc_l1,core_area_um2,9491.8
rmsc_l1,die_area_um2,14206.9
rmsc_l1,die_aspect,1.6
rmsc_l1,excepted_endpoints,0
rmsc_l1,exceptions,1
rmsc_l1,hold_slack_ns,0.004284
rmsc_l1,period_ns,1
rmsc_l1,power_mw,27.5347
rmsc_l1,setup_slack_ns,0.055369
rmsc_l1,synth_cells,20047
rmsc_l1,timed_endpoints,24955
rmsc_l1,wire_length_um,198337
