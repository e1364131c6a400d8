name,figure,value
accel_lane,cell_area_um2,4306.45
accel_lane,core_area_um2,14595.9
accel_lane,die_area_um2,15721.2
accel_lane,excepted_endpoints,0
accel_lane,exceptions,1
accel_lane,hold_slack_ns,0.002577
accel_lane,period_ns,1
accel_lane,power_mw,35.4173
accel_lane,setup_slack_ns,0.066079
accel_lane,synth_cells,27334
accel_lane,timed_endpoints,15004
accel_lane,wire_length_um,176726
