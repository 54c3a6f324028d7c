run,date,commit,stage,num_walks,cells,cell_area_um2,outline_um,utilisation_pct,wns_ps,tns_ns,hold_ps,overflow,drc,note
01,2026-12-20,8502ffa,placement,16,133486,19875,349.92x174.96,52.0,-156.2,-252.1,,,,first placement
