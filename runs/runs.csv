run,commit,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
size-1,4d103dc,sct_tile,synthesis,,,,,,3430.9,size_trial.rst
tile-p1,4d103dc,sct_tile,placement,160.4,0.0,7.1,,,3702.4,tile_p1.rst
