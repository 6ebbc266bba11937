name,figure,value
rmsc,bench_cycles,20729
rmsc,bench_px_per_kcycle,2000
rmsc,cell_area_um2,4819.43
rmsc,core_area_um2,19797.9
rmsc,die_area_um2,21068.1
rmsc,die_aspect,1.6
rmsc,excepted_endpoints,0
rmsc,exceptions,1
rmsc,hold_slack_ns,0.006939
rmsc,period_ns,1
rmsc,power_mw,51.6915
rmsc,setup_slack_ns,0.066298
rmsc,synth_cells,25039
rmsc,timed_endpoints,28391
rmsc,wire_length_um,288467
