name,figure,value
g2d_chip,bench_fullscreen_mpixel_per_s,5.34
g2d_chip,bench_hit_pixels_per_kcycle,1000
g2d_chip,cell_area_um2,921131
g2d_chip,core_area_um2,2.87903e+06
g2d_chip,die_area_um2,5.9536e+06
g2d_chip,excepted_endpoints,1866
g2d_chip,exceptions,68
g2d_chip,hold_slack_ns,0.094858
g2d_chip,max_delays_ns,67.518
g2d_chip,multicycles,9
g2d_chip,period_ns,7.518
g2d_chip,power_mw,83.8134
g2d_chip,setup_slack_ns,0.523737
g2d_chip,synth_cells,39459
g2d_chip,timed_endpoints,85341
g2d_chip,wire_length_um,3.15323e+06
g2d_chip-r11,bench_fullscreen_mpixel_per_s,5.34
g2d_chip-r11,bench_hit_pixels_per_kcycle,1000
g2d_chip-r11,cell_area_um2,921575
g2d_chip-r11,core_area_um2,2.87903e+06
g2d_chip-r11,die_area_um2,5.9536e+06
g2d_chip-r11,excepted_endpoints,1770
g2d_chip-r11,exceptions,68
g2d_chip-r11,hold_slack_ns,0.096144
g2d_chip-r11,max_delays_ns,67.518
g2d_chip-r11,multicycles,9
g2d_chip-r11,period_ns,7.518
g2d_chip-r11,power_mw,83.8284
g2d_chip-r11,setup_slack_ns,0.255221
g2d_chip-r11,synth_cells,39257
g2d_chip-r11,timed_endpoints,85293
g2d_chip-r11,wire_length_um,3.15996e+06
g2d_chip-r12,bench_fullscreen_mpixel_per_s,5.34
g2d_chip-r12,bench_hit_pixels_per_kcycle,1000
g2d_chip-r12,cell_area_um2,925678
g2d_chip-r12,core_area_um2,2.87903e+06
g2d_chip-r12,die_area_um2,5.9536e+06
g2d_chip-r12,excepted_endpoints,1780
g2d_chip-r12,exceptions,69
g2d_chip-r12,hold_slack_ns,0.100308
g2d_chip-r12,max_delays_ns,67.518
g2d_chip-r12,multicycles,9
g2d_chip-r12,period_ns,7.518
g2d_chip-r12,power_mw,75.6954
g2d_chip-r12,setup_slack_ns,0.30548
g2d_chip-r12,synth_cells,39261
g2d_chip-r12,timed_endpoints,85293
g2d_chip-r12,wire_length_um,3.27267e+06
g2d_chip-r13,bench_fullscreen_mpixel_per_s,5.33
g2d_chip-r13,bench_hit_pixels_per_kcycle,1000
g2d_chip-r13,cell_area_um2,926378
g2d_chip-r13,core_area_um2,2.87903e+06
g2d_chip-r13,die_area_um2,5.9536e+06
g2d_chip-r13,excepted_endpoints,1784
g2d_chip-r13,exceptions,69
g2d_chip-r13,hold_slack_ns,0.101925
g2d_chip-r13,max_delays_ns,67.518
g2d_chip-r13,multicycles,9
g2d_chip-r13,period_ns,7.518
g2d_chip-r13,power_mw,75.8148
g2d_chip-r13,setup_slack_ns,0.305479
g2d_chip-r13,synth_cells,39181
g2d_chip-r13,timed_endpoints,85293
g2d_chip-r13,wire_length_um,3.28805e+06
g2d_chip-r14,bench_fullscreen_mpixel_per_s,5.33
g2d_chip-r14,bench_hit_pixels_per_kcycle,1000
g2d_chip-r14,cell_area_um2,924898
g2d_chip-r14,core_area_um2,2.87903e+06
g2d_chip-r14,die_area_um2,5.9536e+06
g2d_chip-r14,excepted_endpoints,1992
g2d_chip-r14,exceptions,68
g2d_chip-r14,hold_slack_ns,0.082401
g2d_chip-r14,max_delays_ns,67.518
g2d_chip-r14,multicycles,9
g2d_chip-r14,period_ns,7.518
g2d_chip-r14,power_mw,75.2633
g2d_chip-r14,setup_slack_ns,0.368933
g2d_chip-r14,synth_cells,39142
g2d_chip-r14,timed_endpoints,93954
g2d_chip-r14,wire_length_um,3.11925e+06
g2d_chip-r15,bench_fullscreen_mpixel_per_s,5.33
g2d_chip-r15,bench_hit_pixels_per_kcycle,1000
g2d_chip-r15,cell_area_um2,917945
g2d_chip-r15,core_area_um2,2.87903e+06
g2d_chip-r15,die_area_um2,5.9536e+06
g2d_chip-r15,excepted_endpoints,1992
g2d_chip-r15,exceptions,68
g2d_chip-r15,hold_slack_ns,0.111131
g2d_chip-r15,max_delays_ns,67.518
g2d_chip-r15,multicycles,9
g2d_chip-r15,period_ns,7.518
g2d_chip-r15,power_mw,75.4041
g2d_chip-r15,setup_slack_ns,0.118115
g2d_chip-r15,synth_cells,39382
g2d_chip-r15,timed_endpoints,93954
g2d_chip-r15,wire_length_um,3.17796e+06
