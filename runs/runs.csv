run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01-first-full,uncommitted,3_place,-1.628,-12.67,-0.47,gpl estimate 2.49% of tiles,not run,3277883
02-lanes4-size,uncommitted,1_synth,not run,not run,not run,not run,not run,2999024
03-names-and-scan-step,uncommitted,3_place,-1.596,-2.62,-0.47,grt 0 (trial),not run,3278856
04-four-lanes,uncommitted,3_place,-1.592,-2.60,-0.47,grt 0 (trial),not run,3193258
05-four-lanes-placed,8598f08,3_place,0.03,0.00,-0.47,not run,not run,3187913
06-scan-and-tree,uncommitted,4_cts,0.113,0.000,0.098,not run,not run,3351016
07-tree-latency,uncommitted,4_cts,0.084,0.000,0.100,not run,not run,3315959
08-gate-centres,uncommitted,4_cts,0.084,0.000,0.100,not run,not run,3315959
10-ci-placement,bc939c4,3_place,-0.00,-0.00,not run,not run,not run,3189584
11-global-route,uncommitted,5_1_grt (stopped in antenna repair),0.101,0.000,0.100,0,not run,not measured
12-scan-enable-route,uncommitted,5_2_route (antenna reroute unfinished),0.107,0.000,0.055,0,0 router markers before antenna repair,3330018
13-landing-checks,309ff66,3_place,-0.07,-0.07,not run,not run,not run,3199124
14-gate-buffers,f507004,4_cts,0.066,0.000,0.099,not run,not run,not measured
15-first-gds,309ff66,6_final sign-off,-0.570,-1.003,-1.533,0,0,3330911
16-clean-rebuild,f507004,5_1_grt (stopped in detailed route),0.079,0.000,0.032,0,not run,not measured
17-clean-signoff,921cc95 to 42d5f9f,6_final sign-off,-0.483,-1.225,-1.154,0,0,3339422
18-tree-trials,1140019 and 0bd16b4,4_cts (tree step only),-0.008,-0.008,0.097,not run,not run,not measured
19-clean-signoff,b909353,6_final without GDS (machine shut down),0.322,0.000,0.132,0,0,3428807
20-route-repair-trial,1140019,5_route repair on run 17 and sign-off groups,-0.348,not read,-0.202,0,0,not measured
21-clean-signoff,9750af5,6_final sign-off,-0.519,-0.594,-0.051,0,0,3429357
22-signoff-eco,2f85614,6_final after the repair on sign-off parasitics (trial),-0.220,-0.537,-0.063,not read,51 opens and 2 DRC markers,not measured
23-signoff-eco-locked,d9f2db0,6_final after the repair with unchanged cells locked (trial; sign-off groups only),-0.227,-0.551,-0.066,not read,51 open clock nets; DRC and LVS not run,not measured
24-outline-scan,0535c3c,stopped in 5_1_grt (hold repair),-0.04 at placement,-0.04,+0.086 at the tree,not read,not run,3336351
26-eco-no-change,fa15f20,routed repair stage on run 21 without repair commands (trial),-0.519,not read,-0.053,not read,51 open clock nets after the first detailed route,not measured
27-eco-trunks-rerouted,37047e7,routed repair on run 21 with the clock trunks rerouted (trial; sign-off groups),-0.218,not read,-0.045,not read,0 open; routing DRC and LVS pass,not measured
25-clean-signoff,10021ac,6_final sign-off,+0.079,0.000,+0.069,0,0 router; 3 open diode nets,1185140
28-cts-grt-trial,a8fdb4b,5_1_grt from run 25 placement (trial),+0.58,0.00,+0.08,0,not run,not measured
29-route-eco-run25,4d31c47,routed repair stage on run 25 (trial; sign-off groups),+0.095,0.000,+0.070,0,0 open; 2 slew and 2 capacitance pins,not measured
30-clean-signoff,8ecbd4c,6_final sign-off,+0.094,0.000,+0.054,0,0 router; 0 open,1185545
31-trunk-first-route,uncommitted,routed repair stage on run 25 with the trunks routed first (trial),not read,not read,not read,not read,184 to 192 open trunk nets,not measured
32-signoff-run30-head,230ad01,sign-off of run 30 database (no rebuild),+0.094,0.000,+0.054,0,0 router; 0 open,1185545
33-release-signoff,b74bc59,6_final sign-off (first release candidate; run 30 database rebuilt bit for bit),+0.094,0.000,+0.054,0,0 router; 0 open,1185545
34-release-signoff,2378522,6_final sign-off (release 1.0; run 30 database rebuilt bit for bit),+0.094,0.000,+0.054,0,0 router; 0 open,1185545
35-trunk-fine-guides,uncommitted,first detailed route on run 33's global route with trunk pin guides on a 3.6 um grid (trial),not read,not read,not read,0,0 router,not measured
36-refreeze-outline,86a50a6,5_1_grt (re-freeze outline and 0.97 ns transition limit judged at global route),+0.459,0.000,+0.098,0,not run,3291388
37-trunks-held,uncommitted,detailed route of run 34's global route with the trunks routed first and held (trial),not read,not read,not read,0,0 router; 0 kit metal/via DRC; 0 open,not measured
38-route-unheld-stopped,b72c3f1,5_2_route stopped in the diode route (release 1.0's routing on run 36's global route),not read,not read,not read,0,0 router after the main route,not measured
39-trunks-held-flow,bad93d2,5_2_route failed (held-trunk flow on run 36's global route; trunk stage clean with 1 trunk left; router error DRT-0053 in the extra route after a second hold in one session),not read,not read,not read,0,12 router against held trunks before the extra route,not measured
41-route-rounds-trial,2429324,5_2_route rounds only (trial on run 34's routed database with one planted violation; three rounds; joined check pass),not read,not read,not read,not run,0 router; 0 kit metal/via DRC; 0 open; 0 trunk spacing,not measured
42-eco1-layout-trial,2429324,ECO 1 layout stage on run 34's final database (trial; cone copy 1135 cells and 32 flops; sign-off subset fails slack antenna goals),-0.066,not read,+0.077,not run,0 router at sign-off; 1 antenna net,not measured
40-refreeze-signoff,a70405b,6_final and sign-off (re-freeze outline; route restarted at 615d041 and routed repair at d85756d; SIGNOFF FAIL on electrical: 37 slew pins to 1.173 ns and 8 fanout pins of 13),+0.134,0.000,+0.051,0,0 router; 0 DRC; LVS clean,1205179
43-extracted-repair-trial,c1013ca + extracted_repair.tcl,6_final after a second routed repair (trial on run 40's database; sign-off parasitics electrical slack clocks only),+0.170,0.000,+0.051,not run,0 router; joined check pass,not measured
44-routed-repair-views,1c2a23f,6_final and sign-off (route-eco and views at 50af4c4 on run 40's route; SIGNOFF FAIL on electrical: 4 slew pins to 1.643 ns at fanout copies on a shared input net),+0.003,0.000,+0.053,not run,0 router; 0 DRC; LVS clean,1205484
47-eco1-held-route-trial,f9c7d95,ECO 1 held route on run 44's final database (trial; every other net held; 1168 cells added 1132 removed; rounds end with 5 router violations; about 2001 nets rerouted by own count),not read,not read,not read,not run,5 router; antennas not repaired,not measured
45-clean-rebuild-views,1c2a23f,views of a clean make signoff (stopped before sign-off; abstract compliance report and netlist equal to run 44's byte for byte; GDS geometry equal),not read,not read,not read,not read,not read,not measured
46-routed-repair-output-copies,084e077,6_final and sign-off (route-eco and views at 66d7a53 on run 40's route; copies on the buffer's output net; SIGNOFF PASS 31 checks; own checks pass but rules and compliance open on trunk_layers),+0.280,0.000,+0.051,not run,0 router; 0 DRC; LVS clean,1205455
48-release11-signoff,86e016d,make signoff from a clean clone (release 1.1; final database equal to run 46's; SIGNOFF PASS 30 checks with --record; own checks pass but rules and compliance open on trunk_layers),+0.280,0.000,+0.051,0 overflow,0 router; 0 DRC; LVS clean,1205455
49-eco1-pin-access-trial,14212d2,ECO 1 stage on run 46's final database (trial; two round loops resumed by hand; 0 router violations; 1384 cells added 1132 removed; trial sign-off FAIL on slack clocks goals),-0.602,-13.39,+0.057,not run,0 router; DRC not run,not measured
50-eco1-buffered-cones-trial,6256bae,ECO 1 stage with the new nets buffered before the route (stopped in the placement rounds at 1 violation; 1408 cells added 1132 removed; repair finish and sign-off not run),not read,not read,not read,not run,1 router; not finished,not measured
52-eco1-kept-cones-trial,eb0a1ae,ECO 1 stage with release cones kept and the first repair inside an incremental global route (repair restarted three times by hand after fixes; 1201 cells added 915 removed; whole sign-off FAIL on slack alone among the checks ended; rules and compliance fail on one new clock trunk),-0.083,-0.155,not read,not run,0 router; 0 DRC; LVS clean,not measured
53-eco1-second-repair,b59900c,second repair_timing pass on run 52 (partial sign-off: slack FAIL -0.073 ns; goals FAIL 3125 nets rerouted against 2850; antenna frozen electrical clocks equiv routing pass),-0.073,-0.135,+0.061,not run,0 router; DRC not run,not measured
51-eco1-clean-make,6a37d30 to b59900c,make eco1 in a fresh clone (release 1.1 layout then the ECO; the clone was pulled to each ECO commit before the ECO step that reads it; its first route and rounds repeated run 52's violation counts; stopped at landing in the rounds after the first repair),not read,not read,not read,not run,not finished,not measured
54-eco1-gate-copy,ad8a231,make eco1-layout with a copy of the new clock gate in place of its buffer (placement estimate 0.02 pF on each gate output; first route 122 violations; stopped in round 1 to free the cores),not read,not read,not read,not run,not finished,not measured
55-eco1-extracted-sizing,7b92d1c,second repair by sizing on the extraction on run 52's database (first start stopped on STA-0116 with two corners' lib cells; fixed; stopped at landing before it ran),not read,not read,not read,not run,not run,not measured
56-eco1-gate-copy-sizing,21a0f29,make eco1-layout with the gate copy and the sizing repair and no access pass (first route: 363 pins without a free via site and 278 held nets freed; round 1 122 violations and 166 nets; stopped in the route of round 4 to free the cores),not read,not read,not read,not run,not finished,not measured
57-eco1-access-trial,fbb2971,make eco1-layout with new cells moved until one via site of each pin is clear (287 of 318 moved; first route 38 pins and 32 held nets freed; round 1 230 violations and 241 nets; stopped in the route of round 6),not read,not read,not read,not run,not finished,not measured
58-eco1-signoff,756e2f7 and 817e341,make eco1-layout with the strict access pass (423 of 454 covered cells moved; 23 held nets freed; second repair sized nothing at +0.140 ns); sign-off --record FAIL on gatesim time-outs of the three long ECO cases on the final netlist alone (30 checks pass; 1200 cells added; 2830 nets rerouted against 2850); own checks as release 1.1,+0.140,0.000,+0.060,not run,0 router; 0 DRC; LVS clean,1209440
59-mends-layout,abe70bf,make layout of the RTL with ECO 1 and the mends F1 to F5 (12 threads; 2 h 07 min) then make handoff and the whole sign-off --record: SIGNOFF FAIL on electrical (5 pins of one net over 0.97 ns; worst 0.987 ns) and gatesim (three time-outs of the DRM+ frame structure runs) and faults (stale pending row); 28 checks pass; own checks: rules and compliance fail on the stale trunk row and end open once it is updated,+0.184,0.000,+0.063,0 overflow,0 router; 0 DRC; LVS clean,1212438
60-signoff-eco,75fe467 and 2ce954c,make signoff-eco on run 59's final database with its sign-off parasitics (1 buffer copied; 1 driver sized up; 4 nets rerouted; 0 router violations) then make handoff RUN=60 and the whole sign-off --record: SIGNOFF OPEN (30 checks pass; gatesim open on the three DRM+ frame structure runs of the final netlist; time-outs under a pending row); own checks open on trunk_layers,+0.184,0.000,+0.063,not run,0 router; 0 DRC; LVS clean,1212460
61-signoff-patience,75b1485,whole sign-off --record of run 60's final database with patience = 18: SIGNOFF PASS (31 checks pass; gatesim 24 of 24; the twelve long final-netlist runs 10898 to 12523 s CPU each),+0.184,0.000,+0.063,not run,0 router; 0 DRC; LVS clean,1212460
62-role-copies-layout,443687b and c103d4f,make layout of the RTL with the mend F7 (12 threads; 1 h 31 min) then make signoff-eco (nothing to repair) and make handoff RUN=62; sign-off of every check but gatesim SIGNOFF PARTIAL with 30 checks passing and none failing; own checks open on trunk_layers (30 segments; 36 exceptions); whole sign-off not run,+0.297,0.000,+0.066,0 overflow,0 router; 0 DRC; LVS clean,1210364
63-one-command-signoff,39ecd31,make signoff RUN=63 from a clean checkout (12 threads): layout 1 h 39 min repeating run 62 (abstract; compliance report and picture byte-equal) then make signoff-eco (nothing to repair) and the views; whole sign-off --record SIGNOFF PASS (30 checks pass; gatesim 24 of 24; lock N/A in the clone and passed alone); own checks by hand on the same database open on trunk_layers (30 segments; 36 exceptions); the own-check step of the command cut by the session end,+0.297,0.000,+0.066,0 overflow,0 router; 0 DRC; LVS clean,1210360
