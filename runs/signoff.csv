name,figure,value
trc_mac_lane,cell_area_um2,411.214
trc_mac_lane,core_area_um2,691.092
trc_mac_lane,die_area_um2,755.827
trc_mac_lane,excepted_endpoints,0
trc_mac_lane,exceptions,1
trc_mac_lane,hold_slack_ns,0.014915
trc_mac_lane,period_ns,1.111
trc_mac_lane,power_mw,1.81439
trc_mac_lane,setup_slack_ns,0.092516
trc_mac_lane,synth_cells,3080
trc_mac_lane,timed_endpoints,646
trc_mac_lane,wire_length_um,8734.33
