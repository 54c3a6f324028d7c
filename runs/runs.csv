run,date,commit,stage,num_walks,cells,cell_area_um2,outline_um,utilisation_pct,wns_ps,tns_ns,hold_ps,overflow,drc,note
01,2026-12-20,8502ffa,placement,16,133486,19875,349.92x174.96,52.0,-156.2,-252.1,,,,first placement
02,2026-12-20,36d0222,placement,8,97642,16619,332.64x166.32,52.2,1.6,0.0,,,,clock gating and re-sized outline
03,2026-12-21,12af1eb,clock tree and repair,8,,,332.64x166.32,61,3.0,0.0,7.7,,,clock gates merged; macro tree with delay chain; chains stitched by leaf after the tree; 6027 hold buffers
04,2026-12-21,12af1eb,global route,8,112705,,332.64x166.32,61,-83.7,-10.2,-82.9,545,,global-route estimate; detailed routing stopped with DRT-0255 on 64 macro-pin nets
05,2026-12-21,07d202c,detailed route (before ECO),8,112902,,332.64x166.32,60.7,-170.3,-17.1,-91.1,411,5,flow extraction after detailed routing; padding kept; ECO stage stopped; whole signoff run on this database
06,2026-12-21,11585e5,detailed route and finish (ECO repair off),8,113249,,332.64x166.32,61,-14.0,-0.07,-18.6,184,0,repair at global route; stacked-macro gap; flow extraction after routing; final database lost the router's patches (fixed in 703d011); whole signoff run started
07,2026-12-21,703d011,whole sign-off run on run 06 routing,8,113249,18983,332.64x166.32,60.7,-14.0,-0.07,-18.6,184,0,first whole signoff run to its verdict (SIGNOFF FAIL): rtl; ir 8.80%; clock slew at TT; stale pending rows for lvs drc routing
08,2026-12-21,be22322,ECO on run 06 routing (stopped),8,,,332.64x166.32,,,,,,,repair round changed 54 cells and left 133 nets; rerouting met DRT-1231 twice and up to 1336 markers in pass 0; stopped for memory
09,2026-12-21,afe9d9d,global route (new synthesis),8,,,332.64x166.32,,-2.6,-0.006,24.1,360,,register arrays mapped without port widening; rtl check on its synthesis netlist: outputs pass and 71 RTL registers unpaired; IR and clock slew probes
10,2026-12-22,f0cb668,whole signoff run after the ECO round,8,114850,19099,332.64x166.32,61.4,1.9,0.0,-0.3,383,0,M7 straps 0.768 um apart and M8/M9 mesh 10.8 um on run 09 synthesis; ECO round rerouted 104 nets to 0 markers; SIGNOFF FAIL only on the stale ir row (IR 1.43%); open rtl slack clocks electrical
11,2026-12-22,9a8e59d,detailed route and ECO repair (reroute stopped),8,,,332.64x166.32,,-7.2,-0.011,-1.8,0,0,synthesis keeps register bits (rtl passes on its synthesis netlist); clusters of 12 in 24 um; 35 driver copies for slow clock nets; GRT 0 overflow; routed clock probe 9 pins over 60 ps at TT
12,2026-12-22,8f44aaf,detailed route and ECO repair,8,,,332.64x166.32,,-16.2,-0.070,-0.3,0,0,15 slow leaf buffers moved to their sinks and 15 driver copies; routed clock probe 0 pins over 60 ps at TT (worst 57.7 ps); ECO repair left 116 nets to reroute (not run)
13,2026-12-22,ae179ac,make signoff from a clean checkout,8,113927,,332.64x166.32,61.4,0.5,0.0,2.9,0,0,SIGNOFF FAIL only on stale rtl and slack rows; open clocks (7 pins TT slew; port skew 56.9 ps) and electrical (6 pins SS)
14,2026-12-22,b1dcb18,stage by stage to GDS; signoff --only slack clocks electrical parasitics goals,8,116507,,332.64x166.32,,-58.5,-0.259,6.8,0,1293,port registers within 42.2 ps routed (flow measure); 8 clock leaves stepped up in the ECO round; ECO routing left 1293 markers; trunk wire 7383
15,2026-12-23,d53f152,stage by stage from the tree to GDS on run 14 placement; whole signoff run on the database (SIGNOFF FAIL; open slack clocks),8,119029,,332.64x166.32,,-22.2,-0.052,5.3,0,0,fan-out limit 32; tree cells locked through global routing (GRT end SS -3.7 ps FF hold +11.7 ps); ECO routing 0 markers in 2 attempts; pin slew met; trunk wire 7477; TT clock slew 80.6 ps on 5 pins; port skew 43.1 ps
16,2026-12-23,654dfd2,make signoff from a clean checkout (release 1.0; SIGNOFF OPEN; open slack clocks),8,120847,19871.4,332.64x166.32,62.8,-13.3,-0.033,5.0,0,0,GRT end SS -9.6 ps FF hold +8.6 ps; routed SS -70.6 ps before ECO; ECO 53 nets routed in 2 attempts to 0 markers; clock slew 42.4 ps met; port skew 66.7 ps on kc_aux[44]; trunk wire 7911
17,2026-12-23,4c9146e,stage trials on run 15 databases: trunk pin spacing to global route; ECO leaf split and clock gate sizing to the ECO database,8,,,332.64x166.32,,-4.5,,-30.2,0,,global route only: trunk nets with pins within 2 GCells 45 (run 15: 2020); FF hold -30.2 ps at GRT end; ECO on run 15 route: 1 leaf split; 46 gates stepped up; 219 nets to route; no detailed routing
18,2026-12-23,6369970,make signoff from a clean checkout stopped in the sign-off run (ECO routing broke timing; no sign-off record),8,121113,,332.64x166.32,,-1090.7,-1.489,-8.9,0,0,GRT end SS -9.4 ps FF hold +7.7 ps; routed SS -54.2 ps before ECO; ECO stepped up 146 clock gates and routed 1427 nets in 4 attempts; two nets routed round the die; trunk wire 3501 (2782 before the ECO)
19,2026-12-23,d94f3ac,stage trial from run 18's repaired database to GDS; signoff run --only slack clocks electrical parasitics routing drc lvs,8,121689,,332.64x166.32,,-26.8,-0.115,3.0,0,0,clock gates sized before global route (1180 stepped up); GRT end SS -14.8 ps FF hold +6.2 ps; routed SS -38.3 ps before ECO; ECO stepped up 3 gates and routed 1349 nets in 1 attempt; pin slew 0.434 ns on cmt_request[88] D; trunk wire 2724 (2502 before the ECO)
20,2026-12-24,5de771c,make signoff from a clean checkout (SIGNOFF OPEN; open slack clocks electrical),8,119132,19806,332.64x166.32,62.2,-46.8,-0.205,1.1,0,0,port registers balanced after trunk spacing (28.4 ps); GRT end SS -12.5 ps FF hold +12.3 ps; routed SS -39.5 ps before ECO; ECO 130 nets 1 hold buffer; routed in 3 attempts; pin slew 0.337 ns on one clock net; port skew 114.5 ps on cmt_key_entry[18]; trunk wire 2253
21,2026-12-24,7405412,stage trials to global route on one placement of f12f131: macro tree from the clk port against macros fed from the register tree,8,118883,,332.64x166.32,,-37.9,-1.110,-62.8,0,,macros fed from the register tree root (250 to 278 ps shared); first repair 5749 hold buffers (port-fed: 1191 then RSZ-0064); GRT SS setup -37.9 ps FF hold -62.8 ps (port-fed: -191.0 and -117.2); gated trunks detour at global route (clknet_0_u_arbiter.kc_clock 73.0 um apart 328.3 um of guides)
22,2026-12-25,3c5ce09,make signoff (stages to global route from run 21 trial B with equal inputs; SIGNOFF FAIL on five pending rows with nothing under them; open slack),8,122198,20075,332.64x166.32,62.8,-25.0,-0.096,2.3,0,0,macros fed from the register tree; mended RTL; GRT end SS -16.2 ps FF hold -0.7 ps; routed SS -30.0 ps FF hold -6.9 ps before ECO; ECO 1059 nets 500 hold buffers; routed in 4 attempts; port skew 48.4 ps; pin slew met; worst path gated register to order bank read address with no common path; trunk wire 2688
