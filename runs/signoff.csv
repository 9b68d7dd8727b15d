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
knapweed_dsr-135,bench_frame_cycles,22420
knapweed_dsr-135,bench_pixels_per_cycle,1
knapweed_dsr-135,cell_area_um2,556772
knapweed_dsr-135,core_area_um2,3.77606e+06
knapweed_dsr-135,die_area_um2,3.95089e+06
knapweed_dsr-135,excepted_endpoints,4762
knapweed_dsr-135,exceptions,21
knapweed_dsr-135,hold_slack_ns,0.113504
knapweed_dsr-135,max_delays_ns,27.407
knapweed_dsr-135,period_ns,7.407
knapweed_dsr-135,power_mw,171.204
knapweed_dsr-135,setup_slack_ns,0.688789
knapweed_dsr-135,synth_cells,23719
knapweed_dsr-135,timed_endpoints,26316
knapweed_dsr-135,wire_length_um,2.1739e+06
knapweed_dsr-1p,bench_frame_cycles,22420
knapweed_dsr-1p,bench_pixels_per_cycle,1
knapweed_dsr-1p,cell_area_um2,672027
knapweed_dsr-1p,core_area_um2,2.90316e+06
knapweed_dsr-1p,die_area_um2,3.05574e+06
knapweed_dsr-1p,excepted_endpoints,7486
knapweed_dsr-1p,exceptions,19
knapweed_dsr-1p,hold_slack_ns,0.062287
knapweed_dsr-1p,max_delays_ns,27.407
knapweed_dsr-1p,period_ns,7.407
knapweed_dsr-1p,power_mw,140.858
knapweed_dsr-1p,setup_slack_ns,0.531666
knapweed_dsr-1p,synth_cells,27579
knapweed_dsr-1p,timed_endpoints,32450
knapweed_dsr-1p,wire_length_um,2.69671e+06
knapweed_dsr-eco1,bench_frame_cycles,22420
knapweed_dsr-eco1,bench_pixels_per_cycle,1
knapweed_dsr-eco1,cell_area_um2,548056
knapweed_dsr-eco1,core_area_um2,3.77606e+06
knapweed_dsr-eco1,die_area_um2,3.95089e+06
knapweed_dsr-eco1,excepted_endpoints,4856
knapweed_dsr-eco1,exceptions,21
knapweed_dsr-eco1,hold_slack_ns,0.078011
knapweed_dsr-eco1,max_delays_ns,28.695
knapweed_dsr-eco1,period_ns,8.695
knapweed_dsr-eco1,power_mw,145.754
knapweed_dsr-eco1,setup_slack_ns,1.29524
knapweed_dsr-eco1,synth_cells,23829
knapweed_dsr-eco1,timed_endpoints,26316
knapweed_dsr-eco1,wire_length_um,2.19975e+06
knapweed_dsr-eco2,bench_frame_cycles,22420
knapweed_dsr-eco2,bench_pixels_per_cycle,1
knapweed_dsr-eco2,cell_area_um2,577534
knapweed_dsr-eco2,core_area_um2,3.77606e+06
knapweed_dsr-eco2,die_area_um2,3.95089e+06
knapweed_dsr-eco2,excepted_endpoints,4762
knapweed_dsr-eco2,exceptions,21
knapweed_dsr-eco2,hold_slack_ns,0.110054
knapweed_dsr-eco2,max_delays_ns,27.407
knapweed_dsr-eco2,period_ns,7.407
knapweed_dsr-eco2,power_mw,171.709
knapweed_dsr-eco2,setup_slack_ns,0.607258
knapweed_dsr-eco2,synth_cells,23802
knapweed_dsr-eco2,timed_endpoints,26316
knapweed_dsr-eco2,wire_length_um,2.19142e+06
knapweed_dsr-spares,bench_frame_cycles,22420
knapweed_dsr-spares,bench_pixels_per_cycle,1
knapweed_dsr-spares,cell_area_um2,577534
knapweed_dsr-spares,core_area_um2,3.77606e+06
knapweed_dsr-spares,die_area_um2,3.95089e+06
knapweed_dsr-spares,excepted_endpoints,4762
knapweed_dsr-spares,exceptions,21
knapweed_dsr-spares,hold_slack_ns,0.110054
knapweed_dsr-spares,max_delays_ns,27.407
knapweed_dsr-spares,period_ns,7.407
knapweed_dsr-spares,power_mw,171.708
knapweed_dsr-spares,setup_slack_ns,0.607258
knapweed_dsr-spares,synth_cells,23719
knapweed_dsr-spares,timed_endpoints,26316
knapweed_dsr-spares,wire_length_um,2.19061e+06
