name,figure,value
icd_tile,cell_area_um2,4735.06
icd_tile,core_area_um2,7563.26
icd_tile,die_area_um2,7943.62
icd_tile,excepted_endpoints,0
icd_tile,exceptions,2
icd_tile,hold_slack_ns,0.010196
icd_tile,period_ns,1.111
icd_tile,power_mw,9.98096
icd_tile,setup_slack_ns,0.053028
icd_tile,synth_cells,28392
icd_tile,timed_endpoints,16956
icd_tile,wire_length_um,158279
