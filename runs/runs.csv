run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,util_pct,cells,std_area_um2,record
synth-1,2026-12-22,8ea8aea,synthesis,-1.607,-139.35,,,,,32912,590917,runs/place_congestion.rst
place-1,2026-12-22,8ea8aea,detailed placement,+1.102,0.000,-0.605,2588,,57,46090,790563,runs/place_congestion.rst
place-2,2026-12-22,8ea8aea,detailed placement,+0.849,0.000,-0.607,1,,57,45420,784735,runs/place_congestion.rst
