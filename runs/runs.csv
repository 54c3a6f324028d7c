run,date,commit,stage,num_walks,cells,cell_area_um2,outline_um,utilisation_pct,wns_ps,tns_ns,hold_ps,overflow,drc,note
01,2026-12-20,8502ffa,placement,16,133486,19875,349.92x174.96,52.0,-156.2,-252.1,,,,first placement
02,2026-12-20,36d0222,placement,8,97642,16619,332.64x166.32,52.2,1.6,0.0,,,,clock gating and re-sized outline
