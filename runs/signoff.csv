name,figure,value
accel_lane,cell_area_um2,4196.14
accel_lane,core_area_um2,14595.9
accel_lane,die_area_um2,15721.2
accel_lane,excepted_endpoints,0
accel_lane,exceptions,1
accel_lane,hold_slack_ns,0.006466
accel_lane,period_ns,1
accel_lane,power_mw,35.315
accel_lane,setup_slack_ns,0.082247
accel_lane,synth_cells,27328
accel_lane,timed_endpoints,15004
accel_lane,wire_length_um,176349
accel_sum,cell_area_um2,4701.67
accel_sum,core_area_um2,20015.4
accel_sum,die_area_um2,21256.5
accel_sum,excepted_endpoints,0
accel_sum,exceptions,1
accel_sum,hold_slack_ns,0.006095
accel_sum,period_ns,1
accel_sum,power_mw,52.4671
accel_sum,setup_slack_ns,0.004484
accel_sum,synth_cells,33791
accel_sum,timed_endpoints,17772
accel_sum,wire_length_um,271206
accel_top,bench_pass_cycles,4686
accel_top,cell_area_um2,3007.07
accel_top,core_area_um2,166181
accel_top,die_area_um2,169723
accel_top,excepted_endpoints,2336
accel_top,exceptions,7
accel_top,hold_slack_ns,0.007694
accel_top,max_delays_ns,1
accel_top,period_ns,1
accel_top,power_mw,257.538
accel_top,setup_slack_ns,0.035471
accel_top,synth_cells,16857
accel_top,timed_endpoints,17294
accel_top,wire_length_um,361526
