name,figure,value
knapweed_dsr,bench_frame_cycles,22420
knapweed_dsr,bench_pixels_per_cycle,1
knapweed_dsr,cell_area_um2,547742
knapweed_dsr,core_area_um2,3.77606e+06
knapweed_dsr,die_area_um2,3.95089e+06
knapweed_dsr,excepted_endpoints,4674
knapweed_dsr,exceptions,21
knapweed_dsr,hold_slack_ns,0.079442
knapweed_dsr,max_delays_ns,28.695
knapweed_dsr,period_ns,8.695
knapweed_dsr,power_mw,145.315
knapweed_dsr,setup_slack_ns,1.29523
knapweed_dsr,synth_cells,23814
knapweed_dsr,timed_endpoints,26181
knapweed_dsr,wire_length_um,2.16711e+06
