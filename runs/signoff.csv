name,figure,value
tvp_fill_tile,cell_area_um2,3461.88
tvp_fill_tile,core_area_um2,4831.52
tvp_fill_tile,die_area_um2,5136.53
tvp_fill_tile,excepted_endpoints,0
tvp_fill_tile,exceptions,1
tvp_fill_tile,hold_slack_ns,0.009719
tvp_fill_tile,period_ns,0.68
tvp_fill_tile,power_mw,12.1639
tvp_fill_tile,setup_slack_ns,0.013616
tvp_fill_tile,timed_endpoints,32216
tvp_fill_tile,wire_length_um,89169.1
