name,figure,value
g2d_chip,bench_fullscreen_mpixel_per_s,5.34
g2d_chip,bench_hit_pixels_per_kcycle,1000
g2d_chip,cell_area_um2,920512
g2d_chip,core_area_um2,2.87903e+06
g2d_chip,die_area_um2,5.9536e+06
g2d_chip,excepted_endpoints,1846
g2d_chip,exceptions,68
g2d_chip,hold_slack_ns,0.087356
g2d_chip,max_delays_ns,67.518
g2d_chip,multicycles,9
g2d_chip,period_ns,7.518
g2d_chip,power_mw,84.2522
g2d_chip,setup_slack_ns,0.349128
g2d_chip,synth_cells,38956
g2d_chip,timed_endpoints,85314
g2d_chip,wire_length_um,3.17071e+06
