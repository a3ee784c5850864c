run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells_without_macros
place-1a,2026-12-20,uncommitted,3_4 sizing (detailed placement failed),-11.725,-5921.0,,30.3% of tiles (placer estimate),,2729910,59,53855
place-1b,2026-12-20,uncommitted,3_4 sizing (detailed placement failed),,,,30.5% of tiles (placer estimate),,,,
place-1c,2026-12-20,uncommitted,3_5 detailed placement (constraint gate failed),,,,30.3% of tiles (placer estimate),,2731586,59,
place-1d,2026-12-20,uncommitted,3_5 detailed placement,-12.233,-5999.5,-0.572,30.3% of tiles (placer estimate),,2731586,59,53269
place-2,2026-12-20,uncommitted,3_5 detailed placement,-6.704,-4044.0,-0.564,30.8% of tiles (placer estimate),,2725003,59,52167
place-3,2026-12-20,uncommitted,3_5 detailed placement,-6.685,-878.0,-0.585,30.2% of tiles (placer estimate),,2758167,58,54189
place-4,2026-12-20,uncommitted,3_5 detailed placement,-7.281,-1163.5,-0.619,29.8% of tiles (placer estimate),,2808584,57,57967
place-5,2026-12-20,bf5872d,3_5 detailed placement (CI),-7.839,-1434.5,-0.606,30.2% of tiles (placer estimate),,2759162,58,55680
cts-1a,2026-12-20,uncommitted,4_1 clock tree (stock tree builder; not repaired),-7.40,-4794.3,,,,2913906,63,56720
cts-1b,2026-12-20,uncommitted,4_1 clock tree by script with hold repair,-6.868,-4611.7,0.050,,,2818884,61,57448
cts-1c,2026-12-20,uncommitted,4_1 clock tree by script with hold repair (placement with the stitch fixes),-7.002,-4664.5,0.051,30.8% of tiles (placer estimate),,2818614,61,57419
place-6,2026-12-20,5581ac8,3_5 detailed placement (CI),-7.221,-1072.8,-0.605,,,,,
place-7,2026-12-20,d335028,3_5 detailed placement with setup repair,0.189,0.0,-0.619,,,2773397,57,
cts-2,2026-12-20,d335028,4_1 clock tree by script with setup and hold repair,-0.864,-0.9,0.050,,,,,
grt-1,2026-12-20,d335028,5_1 global route (stopped after 15 extra rounds),,,,43076 tracks (4980 gcells),,,,
grt-2,2026-12-20,13e3010,5_1 global route (stopped after 22 extra rounds),-0.276,-2.0,0.050,1732 tracks (1085 gcells),,2777841,57,
grt-3,2026-12-20,886676e,3_5 detailed placement (density 0.50; stopped in the clock tree),-0.780,-17.1,-0.493,,,,,
place-8,2026-12-20,410bc23,3_5 detailed placement (density 0.50),-0.099,-0.3,-0.493,,,2785263,57,
cts-3,2026-12-20,410bc23,4_1 clock tree by script with setup and hold repair (set aside),-1.095,-62.7,0.050,,,,,
grt-4,2026-12-20,08203bd,5_1 global route (stopped in the third rule-relaxing round),-0.841,-64.2,0.050,37 edges (round 25),,,,
grt-5,2026-12-20,6412c2c,5_1 global route (no overflow; timing repair stopped after 834 rounds),-0.917,-184.1,,0,,,,
grt-6,2026-12-20,a5168e7,5_1 global route without repair (global-route parasitics),-2.790,-409.6,-0.422,0,,2900995,59,
route-1,2026-12-20,a5168e7,5_2 detailed route (0 violations after 10 rounds; 180 antenna violations then 17 then 1),,,,0,0,,,
signoff-1,2026-12-20,a5168e7,6 final (signoff subset: layout checks pass; electrical and slack fail),-5.288,-711.2,-0.077,0,,2900995,59,
place-9,2026-12-20,23db7c6,3_5 detailed placement (paired-stack RTL),0.087,0.0,-0.610,,,2810440,57,58373
cts-4,2026-12-20,23db7c6,4_1 clock tree by script with setup and hold repair,-0.557,-21.4,0.050,,,2906157,59,
grt-7,2026-12-20,23db7c6,5_1 global route at 0.2/0.3/0.15 (stopped in the second cycle),,,,404 edges (round 20),,,,
grt-8,2026-12-20,23db7c6 with uncommitted route.mk,5_1 global route at 0.1/0.2/0.1 then the flow's repair (stopped in the incremental reroute),,,,192 (7 H / 5 V max),,,,
grt-9,2026-12-20,23db7c6 with uncommitted route.mk,5_1 global route with repair in the flow's last hook (stopped by GRT-0116),,,,192 (7 H / 5 V max),,,,
grt-10,2026-12-20,36ed380,5_1 global route as the block's step (repair then a second route),-2.778,-61.0,-0.338,1059 (613 on Metal5),,,,
eco-1,2026-12-20,9d58d6a,ECO round on the route-1 database (detailed route stopped at 575 violations in round 12),-1.642,-177.3,0.050,,575,,,
signoff-2,2026-12-20,a5168e7,6 final (LVS pass; DRC 548 M4.b and 2960 NW.b1 at the spine seam; project checks pass),,,,,3508,,,
place-10,2026-12-21,f436a44,3_5 detailed placement (spine rows 5.04 um apart),0.140,0.0,-0.602,,,,,58008
cts-5,2026-12-21,f436a44,4_1 clock tree by script with setup and hold repair (gatesim 24/24; rtl passes with test_mode held at 0),0.035,0.0,0.050,,,2894109,59,
grt-11,2026-12-21,f436a44,5_1 global route as the block's step on the mended floorplan,-1.148,-101.4,-0.802,128,,,,
route-2,2026-12-21,f436a44,5_2 detailed route of grt-11 (843 violations after 9 rounds; still running at the stop),,,,,843,,,
grt-12,2026-12-21,4cbf39f,5_1 global route with the slot fence 60 um above u_model1 and a second hold round,-0.254,-5.8,0.004,0,,2945905,60,66078
route-3,2026-12-21,219990c,5_2 detailed route of grt-12 (0 violations after 7 rounds; antenna round stopped at 97),,,,,97,,,
route-4,2026-12-21,a61fe4b,5_2 detailed route of grt-12 with antennas repaired on the global routes first (0 violations after 19 rounds; 278 antenna nets; first antenna round clean after 19 rounds with 25 antenna nets left; second round running at the end of the session),,,,,0,,,
route-5,2026-12-21,f3e06e0,5_2 detailed route of grt-12 with 1818 diodes placed on the global routes (stopped in round 2),,,,,36302 (round 1),,,
route-6,2026-12-21,40946ab,5_2 detailed route of grt-12 with 1818 diodes placed on the global routes (0 violations after 28 rounds in 4 h 23 min; 345 antenna nets),,,,,0,,,
route-7,2026-12-21,34eb976,5_2 detailed route of grt-12 with a full global route after each of two antenna repairs (0 violations after 8 rounds in 80 min; 259 antenna nets),,,,,0,,,
eco-2,2026-12-21,22810af,5_4 ECO on route-6 (stopped in repair; before: slow-corner figures on extracted parasitics),-1.076,-49.0,-0.254,,,,,
eco-3,2026-12-21,34eb976,5_4 ECO on route-7 (2135 nets rerouted clean after 6 rounds; 80 antenna nets; its repair took new nets as wire-free and its own slack figures are void: see signoff-3),,,,,0,,,
signoff-3,2026-12-21,b288b6f,6_final full signoff run on eco-3 (SIGNOFF FAIL: antenna 80 nets and a stale pending row; open slack electrical mutants),-4.2427,-989.6,0.044,,0,,,
eco-4,2026-12-21,2d0aff6,second ECO round by hand on signoff-3's database and extraction (trial; slack and electrical from signoff --only on it; one clock net open or unrouted),-2.196,-430.9,,,0,,,
place-12,2026-12-21,591162b,3_place with the layer RC of each corner (ideal clocks),-0.636,-2.1,-0.504,,,2842747,58,
cts-6,2026-12-21,591162b,4_cts (balance on the placement estimate; placement parasitics),-0.040,-0.1,0.050,,,,,
grt-13,2026-12-21,591162b,5_1_grt after repair and the second hold round (global-route parasitics; clock insertion 3.142 ns and spread 0.618 ns on the same estimate),-0.232,-2.1,-0.137,0,,2940803,60,
ecotest-5,2026-12-21,uncommitted,two-pass ECO trial on route-7 (signoff --only on its result; 96 antenna nets; 895 slew misses),-1.8469,-357.6,0.027,,0,,,
cts-7,2026-12-21,uncommitted,4_cts trial: balance on global-route estimates (placement parasitics after repair; clock insertion 3.148 ns and spread 0.668 ns on a global route of its result),-0.011,-0.0,0.050,,,,,
grt-14,2026-12-21,uncommitted,5_1_grt after cts-7 (global-route parasitics; clock insertion 3.152 ns and spread 0.693 ns on the same estimate),-0.313,-3.1,0.027,0,,,,
route-8,2026-12-21,591162b,5_2 detailed route after grt-13 (clean after 8 rounds; 221 antenna nets; 70 min),,,,,0,,,
ecotest-7,2026-12-21,a23bb8b,ECO trial on route-7 with no buf_1 (signoff --only on its result; 81 antenna nets; 242 slew misses),-1.2273,-256.1,0.0295,,0,,,
eco-5,2026-12-21,a23bb8b,5_4 two ECO rounds on route-8 (figures: extraction of round 1's result before round 2; routed clean; 15 antenna nets after round 2),-1.266,-95.5,0.037,,0,,,
signoff-4,2026-12-22,6244bed,6_final full signoff run on eco-5 (SIGNOFF FAIL: routing lvs parasitics on two open clock nets; open slack electrical antenna 15 mutants),-0.58752,-8.217,0.0354,,0,1275400,,
ecotest-8,2026-12-22,fe4170a,one ECO round on route-8 with diode-only fanout nets held during repair_design (27 buffers in 97 nets; 12 antenna nets; 31 slew misses; signoff --only on its result),-0.064385,-0.06438,0.000141,,0,,,
ecotest-9,2026-12-22,uncommitted,flow/eco_opens.tcl on eco-5's round 2 result for the two open clock nets (signoff --only routing and parasitics pass),,,,,0,,,
rc-corr-1,2026-12-21,591162b,global-route estimate of grt-12's database against the extraction of route-7 (doc/correlation.rst; grt-12's estimate with the new RC -0.898 ns),-0.898,,,,,,,
ecotest-1,2026-12-21,uncommitted,ECO trial on route-7 repairing on global-route estimates (stopped: RSZ-0074 in repair_design; estimate before -0.927 ns against the extraction's -1.200),-0.927,-138.7,-0.140,,,,,
ecotest-4,2026-12-21,uncommitted,the same without incremental global route (stopped: RSZ-0074 in repair_design),,,,,,,,
ecotest-6,2026-12-21,52dbd12,ECO trial on route-7 with the 30k wire-load model and no buf_1 (make stopped in its detailed route but OpenROAD ran on and wrote a database that was not checked; figures: global-route estimate after the sizing pass),-2.245,-27.1,-0.689,,,,,
place-15,2026-12-22,6dc9d0b,3_place (ideal clocks; same as place-14),0.166,0.0,-0.615,,,,61.5,
cts-8,2026-12-22,6dc9d0b,4_cts (placement parasitics),0.057,0.0,0.050,,,,,
grt-15,2026-12-22,6dc9d0b,5_1_grt after the second hold repair (global-route parasitics; 19 slew misses),-0.145,-0.2,0.014,0,,,,
route-9,2026-12-22,6dc9d0b,5_2 detailed route (clean; 257 antenna nets; 36 min of detailed routing),,,,,0,,,
eco-6,2026-12-22,65fb255,5_4 one ECO round and three open-net rounds (figures: eco-opens-3; 1 antenna net),-0.15891,-2.294,0.032908,,0,,,
signoff-5,2026-12-22,65fb255,6_final full signoff run on eco-6 (SIGNOFF FAIL: rebuilt on stale views; open slack electrical antenna mutants),-0.15891,-2.294,0.032908,,0,1296300,,
place-16,2026-12-22,778d405,3_place (ideal clocks; with the scan-in port buffers of 78f48db),0.191,0.0,-0.616,,,,,
cts-9,2026-12-22,778d405,4_cts (placement parasitics; runs/grt-17.rst),0.078,0.0,0.050,,,,,
grt-16,2026-12-22,778d405,5_1_grt after the second hold repair (clock trunks on Metal2 and Metal3; insertion 3.161 ns on the global routes; runs/grt-17.rst),-0.180,,0.005,0,,,,
place-17,2026-12-22,78f48db,3_place (with 1019 SRAM input-pin diodes),0.190,0.0,-0.615,,,,,
cts-10,2026-12-22,78f48db,4_cts (stopped in global routing for run C),0.010,0.0,0.050,,,,,
place-18,2026-12-22,5765731,3_place,0.190,0.0,-0.615,,,,61.6,
cts-11,2026-12-22,5765731,4_cts (clock on Metal4 and Metal5),-0.004,0.0,0.050,,,,,
grt-17,2026-12-22,5765731,5_1_grt after the second hold repair (overflow 0/2/7 over the three routes; runs/grt-17.rst),-0.313,-5.0,-0.209,7,,,,
route-10,2026-12-22,5765731,5_2 stopped in the antenna step with GRT-0232 before detailed routing (runs/grt-17.rst),,,,,,,,
cts-12,2026-12-22,5e02d27,4_cts (trunks at default width; same tree figures as cts-11),-0.004,0.0,0.050,,,,,
grt-18,2026-12-22,5e02d27,5_1_grt after the second hold repair (overflow 0/12/0 over the three routes; 40 slew misses),-0.196,-1.2,0.013,0,,,,
route-11,2026-12-22,5e02d27,5_2 detailed route (clean; 246 antenna nets; 2577 s of detailed routing),,,,,0,,,
eco-7,2026-12-22,5e02d27,5_4 stopped at once with STA-0100 (get_nets of a port; fixed in cfa6097),,,,,,,,
eco-8,2026-12-22,cfa6097,5_4 one ECO round on route-11 (figures: signoff --only on its result; no open net; 2 antenna nets; its gate fails; stamp set by hand),-0.086033,-0.086,0.010216,,0,,,
signoff-6,2026-12-22,34a0b28,6_final full signoff run on eco-8 (SIGNOFF OPEN: 26 passed; open slack electrical antenna mutants),-0.086033,-0.086,0.010216,,0,1294100,,
release-1,2026-12-22,34a0b28,signoff run --release on the final database of eco-8 (SIGNOFF FAIL: 27 passed; failed mutants antenna slack electrical),-0.086033,-0.086,0.010216,,0,1294100,,
grt-19,2026-12-22,78f48db,5_1_grt in a second build folder with the clock on Metal2 to Metal5 as a fall-back (after repair -0.301 ns; after the second hold repair -0.106 ns hold -0.070 ns; 27 slew misses); stopped in its route stage once eco-8 was through,-0.106,-1.1,-0.070,,,,,
ecotest-11a,2026-12-23,uncommitted,5_4 trial second ECO round on eco-8 (drive buffers; antenna margin 20; signoff --only on its result),-0.3305,,0.040503,,0,,,
ecotest-11b,2026-12-23,uncommitted,5_4 trial second ECO round on eco-8 as 11a with no new buf_2 (signoff --only on its result),-1.1031,,,,0,,,
eco-9,2026-12-23,eb5bd85,5_4 one ECO round on route-12 (= route-11) with drive buffers and antenna margin; stopped at its gate: setup worse than its input (delay cells as repair_design buffers at the root gate u_gate_load); 0 antenna nets (signoff --only on its result),-1.2998,-2.754,-0.067408,,0,,,
route-12,2026-12-23,eb5bd85,5_3 detailed route of grt-20 (= grt-18: -0.196/+0.013; the same flow as 5e02d27 with comments changed) ; ECO input reads as route-11,-1.0756,,-0.16,0,0,,,
eco-10,2026-12-23,6f2bb91,5_4 one ECO round on route-12 with drive buffers; delay cells barred from repair_design and setup repair (signoff --only on its result; 0 antenna nets; no open net; gate passes),-0.0185,-0.1,0.0081,,0,,,
signoff-7,2026-12-23,6f2bb91,6_final make signoff on eco-10 (SIGNOFF FAIL: 25 passed; failed antenna (pending row left) and rebuilt (views of eco-8); open mutants slack electrical),-0.0185,-0.1,0.008067,,0,1296080,,
ecotest-12,2026-12-23,uncommitted,5_4 trial sizing-only round on eco-10 (5 resized; 10 nets rerouted; signoff --only on its result; 1 slew miss left),0.091,0,0.008,,0,,,
finish-1,2026-12-23,41a42e3,5_5 finishing round on eco-10 (1 drive buffer; 5 resized; 12 nets rerouted; finish-check: 0 antenna nets; no open net; gate vs eco-parasitics-1 passes),0.089,0,0.0079,,0,,,
exp-rc-cts,2026-12-23,uncommitted,4_1 clock tree with the extraction's trunk resistance in the estimate (runs/rc-clock-1.rst; latest sink 2.858 ns on its own estimate),0.076,,0.050,,,,,
exp-rc-grt,2026-12-23,uncommitted,5_1 global route of exp-rc-cts (clock 2.381 to 2.966 ns on its estimate; extraction lost with its build folder),-0.455,,-0.085,20 edges,,,,
rebuild-1,2026-12-23,1c2b55a,make views from an empty build folder on a new machine (synthesis to views; place cts grt route eco-10 and finish-1 repeated to the figure; finish-check),0.089268,0,0.007929,0,0,,,
signoff-8,2026-12-23,c6619fa,6_final signoff run --record -j 8 on finish-1 (SIGNOFF OPEN: 28 passed; open mutants and electrical (1 slew miss wire16536/A 1.175 ns); 0 antenna nets),0.089268,0,0.007929,,0,1296160,,
finishtest-2,2026-12-23,uncommitted,5_5 trial finishing round with the far loads of a slew-miss net buffered at their centre (slew 0; hold fails on 4 endpoints: clock net clkbuf_node_230 +64 fF; signoff --only on its result),0.092225,,-0.05072,,0,,,
exp-rc2-route,2026-12-23,uncommitted,5_3 route of the clock RC experiment at 6 threads (signoff --only parasitics slack on 5_3_fillcell: clock 3.693 ns spread 1.175 ns; hold -0.313 ns fast),-0.22391,-1.356,-0.31308,,0,,,
finishtest-3,2026-12-23,uncommitted,5_5 trial finishing round with the far loads of a slew-miss net buffered beside the nearest of them (1 drive buffer; 5 resized; 12 nets rerouted; signoff --only parasitics slack antenna electrical on its result: no slew miss; gate passes),0.089248,0,0.006654,,0,,,
finish-2,2026-12-23,d022891,5_5 finishing round of d022891 on eco-10 in the flow's build folder (the same lines as finishtest-3; finish-check: 0 antenna nets; no open net; gate vs eco-parasitics-1 passes),0.089248,0,0.006654,,0,,,
signoff-9,2026-12-23,0c65b54,6_final signoff run --record -j 8 on finish-2 (SIGNOFF OPEN: 29 passed; open mutants only; electrical 28 of 28; 0 antenna nets),0.089248,0,0.006654,,0,1296200,,
portbuf-grt,2026-12-23,uncommitted,5_1 global route of a trial pass with a buffer beside the am_clk and cfg_clk pins before the tree (runs/portbuf-1.rst; tree of clk unchanged; 12 slew misses),-0.066,-0.1,0.037,0,,,,
portbuf-route,2026-12-23,uncommitted,5_3 route of portbuf-1 (signoff --only parasitics slack on its result; 215 slew misses),-0.6919,,-0.211,,0,,,
portbuf-eco,2026-12-23,uncommitted,5_4 ECO of portbuf-1 (gate refused: setup worse than its input; 197 endpoints; check-views on it: slow 54.7 ps and 146.3 ps; typ 31.6 ps),-0.90413,-84.77,-0.000939,,0,,,
diodes-1-route,2026-12-23,0f8b0cb,5_3 route with the clock diodes in their sink's group (trial build folder from signoff-9's global route; FLW-0973: 2 clock diodes over 20 um from their sink; signoff --only parasitics slack on its result; 263 slew misses at the flow's estimate),-0.285763,,-0.135888,,0,,,
diodes-1-eco,2026-12-23,0f8b0cb,5_4 ECO of diodes-1 (gate passes; 1047 cells added; no clock net touched),-0.14898,-0.9,-0.020195,,0,,,
diodes-1-finish,2026-12-23,0f8b0cb,5_5 finishing round of diodes-1 (hold -0.019 ns at one scan input u_word_end.s2_start/SCD; clock 3.076 ns / 0.670 ns),0.028281,0,-0.019151,,0,,,
diodes-2,2026-12-23,47ceb21,5_5 finishing round with hold repair on diodes-1's ECO result (16 cells added; finish-check),0.037485,0,0.050774,,0,,,
signoff-10,2026-12-23,3e5a805,6_final signoff run --record -j 8 on diodes-2 (SIGNOFF FAIL: electrical 25 of 28 on one net _05247_ with a drive buffer at its far load; open mutants; slack 60 of 60),0.037485,0,0.050774,,0,1296700,,
diodes-3,2026-12-23,2eaf21b,5_5 finishing round with the drive buffer beside weak drivers on diodes-1's ECO result (finish-check),0.037995,0,0.01805,,0,,,
portbuf-2,2026-12-23,uncommitted,5_2 route of a trial pass from an empty build folder with the clock diodes and a buffer beside the am_clk and cfg_clk pins after the tree (global route -0.380 ns / -0.007 ns; the second antenna repair stopped with GRT-0232 after 2 h 34 min),-0.380,-3.1,-0.007,,,,,
signoff-11,2026-12-23,569117f,6_final signoff run --record -j 8 on diodes-3 (SIGNOFF OPEN: 28 passed; open mutants only; electrical 28 of 28; 0 antenna nets; check-clock 3.076 ns / 0.670 ns; check-views slow 34.1 ps / 125.7 ps),0.037995,0,0.01805,,0,1296700,,
portbuf-2b,2026-12-23,uncommitted,5_3 route of portbuf-2 again with one antenna cycle (make views VSE_DRT_ANTENNA_CYCLES=1); check-views on the routed database with its extraction: PASS at all three corners (slow am_tvalid 1.6 ps / am_tready 93.1 ps),-0.54289,-5.1,-0.34485,,0,,,
portbuf-3-grt,2026-12-23,uncommitted,5_1 global route of a full pass with the am_clk and cfg_clk pin buffers after the tree and one antenna cycle (branch; before repair -1.494 ns / -0.116 ns),-0.380,-3.1,-0.007,,,,,
portbuf-3-route,2026-12-23,uncommitted,5_3 route of portbuf-3 (176 antenna nets after one cycle; signoff --only parasitics slack on its result),-0.54289,,-0.34485,,0,,,
portbuf-3-eco,2026-12-23,uncommitted,5_4 ECO of portbuf-3 (gate passes; 1357 cells added; 1880 nets routed again; no clock net touched),-0.22865,,-0.10901,,0,,,
portbuf-3-finish,2026-12-24,uncommitted,5_5 finishing round of portbuf-3 (gate passes; 31 cells added; signoff --only on its result; stopped in its final stage),-0.13731,,-0.026422,,0,,,
signoff-12,2026-12-24,bb591d6,make signoff from an empty build folder on a new machine in one piece (every stage repeats diodes-3; SIGNOFF OPEN: 28 passed; open mutants only; rebuilt 4 of 4; check-clock 3.076 ns / 0.670 ns; check-views slow 34.1 ps),0.037995,0,0.01805,,0,1296700,,
signoff-13-cts,2026-12-24,dec1756,4 clock tree of the repaired RTL,0.070,0,0.051,,,,,
signoff-13-grt,2026-12-24,dec1756,5_1 global route after repair and the second hold repair (overflow 93 edges),-0.262,-1.6,-0.015,93 edges,,,,
signoff-13-route,2026-12-24,dec1756,5_3 route with one antenna cycle on a branch (0 violations); signoff parasitics and slack on it (two clock trunks detoured),-0.71716,-90.24,-0.68408,,0,,,
signoff-13-route2,2026-12-24,dec1756,5_2 route with the flow's two antenna cycles (second cycle's incremental route stopped with GRT-0232 after 1 h 46 min),,,,,,,,
signoff-13-eco,2026-12-24,uncommitted,5_4 ECO round 1 on the one-cycle route (2804 cells added; 4653 nets to route; estimate from the global routes before its route; not finished),0.185,0,-0.771,,,,,
signoff-14-route,2026-12-24,6fbb01e,5_3 route with one antenna cycle and the clock nets' guides from a route of their own (FLW-0979: longest clock net 6362 to 1764 um of guides; 0 violations); signoff parasitics and slack on it,-0.57625,-5.2,-0.13993,0 edges (clock-only route),0,,,
signoff-14-eco,2026-12-24,6fbb01e,5_4 ECO round (1022 cells added; 1356 nets routed again; no clock net touched; four antenna rounds); eco-opens-1 check; gate PASS,-0.36066,-1.2,-0.086324,,0,,,
signoff-14-finish,2026-12-24,4218c61,5_5 two finishing rounds (first: 12 cells added and -0.257 ns on its extraction; second by hand with the committed recipe: 6 resized); finish-check slack 60 of 60 and antenna pass,0.050221,0,0.050757,,0,,,
signoff-14,2026-12-24,4218c61,6_final signoff run --record -j 8 (SIGNOFF FAIL: 27 passed; failed electrical: scan_out[3] and scan_out[2] slew 1.487 and 1.284 ns; open mutants; rebuilt 4 of 4 with the new views in views/; check-clock 3.019 ns / 0.704 ns; check-views PASS),0.050221,0,0.050757,,0,1279420,,
signoff-15-place,2026-12-24,7ffa139,3 placement of the sibling-bound RTL with the scan-out buffers at their pins (placement parasitics; ideal clocks),0.254,0,-0.606,,,2851465,62,
signoff-15-cts,2026-12-24,7ffa139,4 clock tree,0.107,0,0.051,,,,,
signoff-15-grt,2026-12-25,7ffa139,5_1 global route after repair and the second hold repair (overflow 81 then 300 then 381 edges; clock nets detoured in the full routes),-2.473,-23.0,-0.163,381 edges,,,,
signoff-15-route,2026-12-25,7ffa139,5_3 route with the clock nets' guides from a route of their own (FLW-0979: longest clock net 4514 to 1533 um of guides); 6 shorts on Metal5; extraction at the start of the ECO round,-1.072,-33.2,-0.099,0 edges (clock-only route),6,,,
signoff-15-eco,2026-12-25,7ffa139,5_4 ECO round (1224 cells added; 1482 nets routed again); detailed route stalled at 332 violations at u_tree1's south-west corner and stopped; figure is the round's estimate before its route,0.058,0,0.051,,332,,,
grt-18,2026-12-25,uncommitted,5_1 global route of signoff-15's RTL and flow with the slot-table fence 80 um short of u_tree1's column (overflow 0 in all three routes; committed with a comment at 90b3bc8),-0.147,-0.6,-0.039,0 edges,,2848094,62,
signoff-16-route,2026-12-25,4261320,5_3 route of the flow of 90b3bc8 (fence 80 um short of u_tree1) on the RTL of f2be0d3; clock nets' guides from a route of their own (FLW-0979); 0 violations after 14 iterations; extraction at the start of the ECO round,-0.678097,-7.2,-0.098235,0 edges (clock-only route),0,,,
signoff-16-eco,2026-12-25,4261320,5_4 ECO round (24 drive buffers; 729 cells added; 77 resized; 890 nets routed again; no clock net touched); eco-opens-1 check; gate PASS,-0.212397,-1.2,-0.066178,,0,,,
signoff-16-finish,2026-12-25,4261320,5_5 two finishing rounds (first: 4 drive buffers and 29 cells added; second: 12 resized); finish-check antenna pass; gate PASS,-0.107284,-0.2,0.050125,,0,,,
eco-paths-1,2026-12-25,uncommitted,5_6 trial on signoff-16's finishing result: a buffer beside tree0_rdata[33] and buffers on net9778 and net18193 (3 cells); paths-check; gate FAIL (worse setup and hold),-0.35202,-1.2,0.03771,,0,,,
eco-paths-2,2026-12-25,aefaa8d,5_6 trial on signoff-16's finishing result: the worst path's five long nets routed again with TopMetal1 allowed (make eco-paths; no TopMetal1 wire came of it); gate FAIL,-0.193205,-0.5,0.050011,,0,,,
signoff-16,2026-12-25,aefaa8d,6_final signoff run --record -j 8 (SIGNOFF OPEN: 27 passed; open slack (-0.107 ns on three clock-gate enables behind the tree column); goals (6232 cycles); mutants (24 of 30); electrical 28 of 28; rebuilt 4 of 4); check-clock 2.996 ns / 0.627 ns (spread fails); check-power and check-views PASS,-0.10728,-0.2,0.050125,,0,1277566,64.5,71476
eco-patch-1,2026-12-25,uncommitted,5_7 logic patch trial on signoff-16's finishing result: _75585_ and _65125_ cloned south of the tree column with head_valid wired directly; patch-check; gate FAIL (head_valid's own paths),-0.61394,-4.2,0.050179,,0,,,
signoff-17-patch,2026-12-25,24472a0,5_7 eco_patch stage (flow/eco_patch_16.tcl: 4 cells added; wire18194 removed; 8 nets routed again); patch-check slack 60 of 60 and antenna pass; gate PASS,0.053414,0,0.050177,,0,,,
signoff-17,2026-12-25,24472a0,6_final signoff run --record -j 8 (SIGNOFF OPEN: 28 passed; open goals (6232 cycles) and mutants (24 of 30); slack 60 of 60; rebuilt 4 of 4); check-clock 2.996 ns / 0.627 ns (spread fails); check-power and check-views PASS,0.053414,0,0.050177,,0,1277603,64.5,71479
signoff-18,2026-12-25,2888865,6_final make signoff after the ECO scripts moved to shared procedures (eco; eco_finish; eco_patch; final rerun; 6_final.v and .def byte-identical to signoff-17); SIGNOFF OPEN: 28 passed; open goals (6232 cycles) and mutants (24 of 30); check-clock 2.996 ns / 0.627 ns (spread fails); other project checks PASS,0.053414,0,0.050177,,0,1277603,64.5,71479
queue-pop-1,2026-12-26,f498098,RTL bench: signoff --only lock;design;bench;mutants;coverage (bench 17 of 17; mutants 24 of 30; coverage 98.8% / 98.3%); utterances fails in round 6 on a scratch copy with line 247's count of one read as zero; again at b06d08e,,,,,,,,
