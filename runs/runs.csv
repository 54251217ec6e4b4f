run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,util_pct,cells,std_area_um2,record
synth-1,2026-12-22,858324a,synthesis (P = 8),-1.607,-139.35,,,,,33018,590917,runs/place_congestion.rst
place-1,2026-12-22,8ea8aea,detailed placement (P = 8),+1.102,0.000,-0.605,2588,,57,46090,790563,runs/place_congestion.rst
place-2,2026-12-22,8ea8aea,detailed placement (P = 8),+0.849,0.000,-0.607,1,,57,45420,784735,runs/place_congestion.rst
synth-2,2026-12-22,5f18c43,synthesis (P = 7),,,,,,,31658,566022,doc/specification.rst section 4.6
place-3,2026-12-22,5f18c43,detailed placement (P = 7),+1.021,0.000,-0.616,,,57.8,45052,,runs/place_congestion.rst
full-1,2026-12-22,2ca6e54 with the routed stages uncommitted,sign-off of the routed layout,+0.236,0.000,+0.076,0,0,58,,,runs/route_clock_tree.rst
full-2,2026-12-22,cf2ec55,routed and ECO (flow's extraction),+0.601,0.000,+0.050,0,0,58,,,runs/route_clock_tree.rst
