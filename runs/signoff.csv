name,figure,value
dpd,cell_area_um2,9526.82
dpd,core_area_um2,21221.9
dpd,die_area_um2,22517.1
dpd,hold_slack_ns,0.007876
dpd,period_ns,0.8138
dpd,setup_slack_ns,0.02195
