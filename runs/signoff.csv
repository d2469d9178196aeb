name,figure,value
trc_mac_lane,cell_area_um2,409.611
trc_mac_lane,core_area_um2,694.008
trc_mac_lane,die_area_um2,755.827
trc_mac_lane,excepted_endpoints,0
trc_mac_lane,exceptions,1
trc_mac_lane,hold_slack_ns,0.012749
trc_mac_lane,period_ns,1.111
trc_mac_lane,power_mw,1.7669
trc_mac_lane,setup_slack_ns,0.0901
trc_mac_lane,synth_cells,3080
trc_mac_lane,timed_endpoints,646
trc_mac_lane,wire_length_um,9036.17
