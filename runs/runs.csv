run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,congestion,drc,stdcell_area_um2,cells
csp_bank-gp-1,2026-12-23,2c302a6+,csp_bank,global placement,-0.233,-10.640,-0.005,0.099,1.33,,3208.2,21363
csp_top-gp-1,2026-12-23,2c302a6+,csp_top,global placement diverged,,,,0.147,1.43,,5759.0,
csp_top-gp-2,2026-12-24,2c302a6+,csp_top,global placement,-1.590,-6007.8,-0.022,0.100,,,5804.7,36868
csp_top-gp-3,2026-12-24,2c302a6+,csp_top,global placement,-1.702,-5363.5,-0.022,0.100,,,5804.7,36868
csp_bank-gp-2,2026-12-24,54f2093,csp_bank,global placement,-0.033,-0.103,,,,,,23115
csp_bank-pl-1,2026-12-24,913c9bf,csp_bank,detailed placement,-0.057,-0.160,,,1.26,,4142.3,24678
csp_top-place-1,2026-12-24,deded26+,csp_top,detailed placement,-1.055,-2698.8,-0.021,0.100,,,8370.3,46511
csp_top-place-2,2026-12-24,deded26+,csp_top,global placement diverged,,,,,,,,
csp_top-place-3,2026-12-24,deded26+,csp_top,detailed placement,-1.338,-4574.1,-8.204,0.100,,,10277.3,51685
csp_top-grt-1,2026-12-24,deded26+,csp_top,global route trial,,,,598089,,,8370.3,46511
csp_top-place-4,2026-12-24,e1918d4,csp_top,detailed placement,-0.638,-1686.0,,,,,6343,38090
csp_tracker-gp-1,2026-12-24,913c9bf+,csp_tracker,detailed placement,-0.369,-154.004,,0.100,1.38,,3505.3,25947
csp_tracker-gp-2,2026-12-24,913c9bf+,csp_tracker,detailed placement,0.019,0.000,,0.100,1.16,,3837.4,27647
csp_top-grt-2,2026-12-24,14bbe86,csp_top,global route trial,,,,392163,,,6558,39079
csp_bank-grt-1,2026-12-24,d00c69b,csp_bank,global route trial,,,,38647,,,,
csp_top-grt-3,2026-12-24,f7de6e1,csp_top,detailed placement and global route trial,-0.536,-523.3,,499889,,,,
csp_bank-grt-2,2026-12-24,e29a8bf,csp_bank,global route,,,,18946,,,,
csp_bank-grt-3,2026-12-24,e591be4,csp_bank,global route,,,,12962,,,,
csp_tracker-route-1,2026-12-24,f7de6e1,csp_tracker,final,-0.196,-14.635,0.000,0,,0,,
csp_bank-grt-4,2026-12-24,a682704,csp_bank,global route,,,,4891,,,,
csp_bank-grt-5,2026-12-24,d3ff60b+,csp_bank,global route trial (band 160 rows),,,,6014,,,,
csp_tracker-route-2,2026-12-24,d3ff60b,csp_tracker,final,-0.272,-15.844,0.000,0,,0,4590.6,35212
csp_tracker-eco-1,2026-12-24,56eb0fe,csp_tracker,ECO and final,-0.211,-11.099,-0.024,0,,0,4660.3,36130
csp_bank-route-1,2026-12-24,56eb0fe,csp_bank,detailed route (unfinished),-1.149,,-0.387,4034,,681,,
csp_bank-grt-6,2026-12-24,1fb4baf+,csp_bank,global route trial (placement regions),,,,57533,,,,
csp_bank-grt-7,2026-12-24,1fb4baf+,csp_bank,global route trial (placement regions),-0.192,-5.912,,30735,,,,
csp_bank-grt-8,2026-12-24,1fb4baf+,csp_bank,global route trial (regions and wider channels),-0.125,-0.228,,926,,,,
csp_tracker-route-3,2026-12-24,c02d486,csp_tracker,final (ECO result not kept),-0.026,-0.059,0.000,0,,0,4544,33224
csp_bank-route-2,2026-12-24,c02d486,csp_bank,detailed route (stopped),-1.084,,-0.094,4144,,1114,,
csp_top-grt-4,2026-12-24,c02d486,csp_top,placement and global route trial,-1.116,-862.1,,452110,,,,
csp_top-grt-5,2026-12-24,c02d486+,csp_top,fence trials (T4 shown; none kept),-0.787,-365.0,,584018,,,,
csp_bank-grt-9,2026-12-24,c02d486+,csp_bank,global route trial (clock tree without hold repair),,,,2783,,,,
csp_bank-cts-2,2026-12-25,98f5a5a+,csp_bank,clock tree trial (gates above the leaves; not kept),,,-0.056,,,,,
csp_bank-grt-10,2026-12-25,98f5a5a+,csp_bank,global route trial (ungated port registers; not kept),-1.416,,-0.040,8235,,,11181,36338
csp_bank-grt-11,2026-12-25,29b9054,csp_bank,global route (120-row band),-0.826,,-0.048,4141,,,,23139
csp_bank-grt-12,2026-12-25,29b9054,csp_bank,global route (160-row band),-0.906,,-0.053,1479,,,,23139
csp_bank-grt-13,2026-12-25,29b9054,csp_bank,global route (200-row band; not kept),-0.821,,-0.031,8210,,,,23139
csp_bank-grt-14,2026-12-25,50a2e0a+,csp_bank,global route (160 + 40 rows; tree with clock rebuffers),-0.520,,-0.139,413,,,,23139
csp_top-grt-6,2026-12-25,98f5a5a,csp_top,placement and global route trial,-0.468,-101.8,,396096,,,,35032
csp_top-grt-7,2026-12-25,ddf85de+,csp_top,placement and global route trial (tracker routing view),-0.667,-257.6,,86637,,,,35032
csp_bank-route-3,2026-12-25,29b9054,csp_bank,detailed route (160-row band; stopped),,,,1479,,386,,
csp_bank-route-4,2026-12-25,91b09cf,csp_bank,final without the ECO stage and full sign-off (FAIL; 16 checks pass),-0.570,-73.2,-0.073,475,,97,4908,29820
csp_tracker-route-4,2026-12-25,29b9054,csp_tracker,final and full sign-off (FAIL; 20 checks pass),-0.004,-0.004,-0.023,0,,0,4703,34735
csp_top-grt-8,2026-12-25,0362186,csp_top,placement and global route trial (routed partitions' views),-1.298,-339.4,,42422,,,,35032
csp_bank-eco-1,2026-12-25,91b09cf,csp_bank,ECO on csp_bank-route-4 (reroute stopped),-0.386,-3.97,,,,526,,
csp_bank-route-5,2026-12-25,f8f1fac,csp_bank,final without the ECO stage (ECO crashed in detailed route),-0.366,-20.0,-0.078,116,,16,5000,29886
csp_tracker-route-5,2026-12-25,3cd6b2a,csp_tracker,final (no sign-off run yet),-0.046,-0.24,0.007,0,,0,5326,39919
csp_top-route-1,2026-12-25,abb79d7,csp_top,final with detailed route stopped at 4 iterations,-2.704,-5321.6,-1.083,1261,,11909,14081,
csp_top-grt-9,2026-12-25,42b2acc,csp_top,own clock trunk through global route,-1.560,,-0.101,1362,,,,
csp_top-grt-10,2026-12-25,02ad1df,csp_top,registered response path through global route (flow b96f9c3),-1.227,-655.0,-0.152,171,,,,
csp_top-grt-11,2026-12-25,fa09fd5,csp_top,frozen RTL and east scan pins through global route (flow 64e1449),-0.581,-437.6,-0.177,278,,,,
csp_top-grt-12,2026-12-25,fa09fd5,csp_top,partition output pins limited to 10 fF (flow 68ddffd; reverted),-0.601,-533.4,-0.190,336,,,,
csp_top-grt-13,2026-12-25,5f73f3a,csp_top,line select fence through global route,-0.499,-369.9,-0.254,565,,,,
csp_top-grt-14,2026-12-25,7cf8816,csp_top,new supply grid through global route,-0.541,-288.1,-0.182,786,,,,
csp_bank-eco-2,2026-12-25,349ef33,csp_bank,ECO with touched-net reroute and final (full sign-off run 2026-12-26 OPEN; drc passes; routing 80),-0.256,-22.6,0.010,,,70,,30279
csp_tracker-eco-2,2026-12-25,22f36e0,csp_tracker,ECO flavour swaps and final (full sign-off PASS),0.026,0.0,0.007,0,,0,5326,39919
csp_top-route-2,2026-12-25,d40428c,csp_top,frozen RTL to GDS (7 detailed route iterations; full sign-off run 2026-12-26 FAIL),-0.624,-1130.5,-0.237,278,,2627,,
csp_top-route-3,2026-12-26,b209284,csp_top,detailed route of csp_top-grt-14 stopped in iteration 13 of 20 (no database),,,,786,,1798,,
csp_bank-grt-15,2026-12-26,a1595a7+,csp_bank,global route of the 139.5 x 118.3 um outline (control at the east end),-1.064,,-0.071,28382,,,,
csp_tracker-grt-1,2026-12-26,a1595a7+,csp_tracker,global route of the 109.1 x 118.3 um outline stopped at congestion iteration 25 of 30,-0.248,,,14703 cells,,,,
csp_bank-grt-16,2026-12-26,d6612cc,csp_bank,global route with the control column between the macro pairs (139.5 x 118.3 um),-0.816,,-0.114,37984,,,,
csp_bank-grt-17,2026-12-26,d6612cc+,csp_bank,global route of 146.9 x 112.3 um with the control column between the pairs,-0.530,,-0.069,20571,,,,
csp_tracker-grt-2,2026-12-26,d6612cc+,csp_tracker,global route of 134.6 x 95.9 um at 54% (stopped on congestion),-0.288,,,1205,,,,
csp_top-grt-15,2026-12-26,0c1f0b7,csp_top,compact floorplan first trial: legalisation after the tree failed on 529 cells,,,,,,,,
csp_top-grt-16,2026-12-26,5d3af85,csp_top,compact floorplan through the tree; global route stopped at congestion iteration 5 of 10,-2.951,,,55780 H + 30350 V (it. 5),,,,
csp_tracker-grt-3,2026-12-26,0631427,csp_tracker,global route of 137.6 x 95.9 um with the new RTL stopped at congestion iteration 10 of 30,,,,4217 cells (it. 10),,,,
csp_bank-route-6,2026-12-26,139872d,csp_bank,rebuilt RTL at 141.9 x 125.3 um routed (20 iterations) and finished without its ECO,-0.624,-216.7,-0.284,2392,,443,5035,,
csp_tracker-grt-4,2026-12-26,5e8f41c,csp_tracker,rebuilt RTL at csp_tracker-route-5's outline: global route without overflow; stopped in the second slew pass,,,,0,,,5518,,
csp_top-grt-17,2026-12-26,fdf0bc3,csp_top,floorplan from the bus plan; global route stopped at congestion iteration 5 of 10,-2.585,,,33175 H + 19526 V (it. 5),,,,
csp_tracker-grt-5,2026-12-26,35eb52a,csp_tracker,global route at 141.8 x 95.9 um (54% within 13,850 um2),,,,1592,,,,
csp_bank-grt-18,2026-12-26,35eb52a,csp_bank,global route at 129.2 x 138.2 um with a quarter held back (stopped at iteration 20),,,,1174 (it. 20),,,,
csp_bank-route-7,2026-12-26,7e6e033,csp_bank,routed clean at 129.2 x 138.2 um; ECO flavour swaps only,-0.059,-0.114,-0.113,0,,0,5271,33341
csp_bank-cts-3,2026-12-26,b2b444c,csp_bank,clock tree to the gate copies (placement parasitics; not routed),-0.001,-0.001,-0.039,,,,4785,29065
csp_bank-route-8,2026-12-26,5177797,csp_bank,tree built to the gate copies; routed clean; ECO flavour swaps,0.021,0.0,0.004,0,,0,4872,29805
csp_tracker-grt-6,2026-12-26,0507e1a,csp_tracker,global route at 13,850 um2 without overflow (67.2%); legalisation after repair failed (DPL-0036),,,,0,,,,
csp_tracker-route-6,2026-12-26,61374c9,csp_tracker,routed at 13,850 um2; ECO flavour swaps and reroute of the router's last violations,-0.055,-0.055,0.005,0,,0,5823,44293
csp_tracker-route-7,2026-12-26,a1437a3,csp_tracker,one install line; routed at 13,358 um2; ECO flavour swaps without reroute,0.021,0.0,-0.004,0,,0,5277,39328
csp_bank-revb-1,2026-12-26,a76ac51,csp_bank,revision B ECO on csp_bank-route-8 (166-cell patch and 2 repair buffers); routed clean,-0.071,-0.334,0.005,,,0,4893,29973
csp_bank-route-9,2026-12-26,3319956,csp_bank,127.44 um core with the clock pin over the root; 1 router violation and hold -27.9 ps left; ECO flavour swaps,0.021,0.0,-0.028,0,,1,4920,30343
csp_bank-eco-3,2026-12-26,d286fd2,csp_bank,ECO on csp_bank-route-9 with hold cells and a mirrored flop; full sign-off run OPEN (mutants only),0.004,0.0,0.005,0,,0,4931,30451
csp_tracker-eco-3,2026-12-26,3826b12,csp_tracker,ECO on csp_tracker-route-7 with hold flavour steps; full sign-off run PASS,0.021,0.0,0.005,0,,0,5277,39328
csp_top-grt-18,2026-12-26,cabcaf4+,csp_top,row floorplan trial: global route of the global placement; stopped in congestion iteration 6 of 10,-1.370,-1245.8,,26245 H (10000 gcells listed) + 1866 V (it. 5),,,,
csp_top-grt-19,2026-12-26,fbd2643,csp_top,row floorplan trial: request registers over their banks and the ingress beside the tracker; stopped in congestion iteration 3 of 10,-1.103,-786.4,,26152 H (10000 gcells listed) + 890 V (it. 2),,,,
csp_top-grt-20,2026-12-26,1966fb1+,csp_top,row floorplan trial: host port and memory write table fenced; stopped after congestion iteration 5 of 10,-1.221,-1440.2,,18544 H (10000 gcells listed) + 1485 V (it. 5),,,,
csp_top-grt-21,2026-12-26,3fc5604,csp_top,row floorplan trial: ingress against the host strip and memory write buffer in the spine; stopped after congestion iteration 3 of 10,-1.185,-1073.1,,22087 H (10000 gcells listed) + 1622 V (it. 3),,,,
csp_top-grt-22,2026-12-26,70b2a0c,csp_top,row floorplan trial on the merged RTL: ingress in the spine under the tracker; stopped after congestion iteration 3 of 10,-2.024,-1941.5,,28278 H (10000 gcells listed) + 1785 V (it. 3),,,,
csp_top-grt-23,2026-12-26,7ac9e60,csp_top,row floorplan trial: centre group over banks 1 and 2 with its fan-in fenced; global route of the global placement to its 10th congestion iteration,-2.007,-2133.0,,1481 (M2 420 + M4 489 + M6 534 H; 38 V),,,,
csp_top-grt-24,2026-12-26,fbbf703,csp_top,row floorplan through the tree; global route stopped in congestion iteration 8 of 30,-0.306,,,9953 H + 4337 V listed (it. 7),,,,
csp_top-grt-25,2026-12-26,316a4da,csp_top,row floorplan trial: spine under the tracker's pins clear and the ingress under the centre group; stopped after congestion iteration 14 of 30,-2.137,-2028.4,,1284 (1250 H + 34 V at it. 13; 1851 at it. 14),,,,
csp_bank-revb-2,2026-12-27,3c29ba2,csp_bank,revision B ECO on csp_bank-eco-3 (167-cell patch; repair on the extracted layout: 2 buffers and 3 base cells to SLVT); routed clean; full sign-off run FAIL (equiv; bench and coverage on older sources; mutants open),0.006,0.0,0.005,,,0,4951,30620
csp_top-grt-26,2026-12-27,e52abe0,csp_top,row floorplan trial: centre group and ingress under the tracker's line pins; stopped in congestion iteration 8 of 30,,,,2522 (2494 H + 28 V at it. 7),,,,
csp_top-grt-27,2026-12-27,7c9f1a0,csp_top,row floorplan trial: engine fan-in in the centre fence and the hold address in the host fence; stopped in congestion iteration 15 of 30,,,,296 (290 H + 6 V at it. 14),,,,
csp_top-grt-40,2026-12-27,bf6ef10,csp_top,row floorplan of csp_top-grt-27 through the tree on the final partitions; global route stopped after congestion iteration 5 of 30,-0.081,-50.296,,10858 H + 2778 V listed (it. 5),,,,63054
csp_top-grt-41,2026-12-27,e30551b,csp_top,row floorplan through the tree with no rows in the channels between banks; global route stopped in congestion iteration 17 of 30,-0.052,-48.563,,3833 (2455 H + 1378 V at it. 16; 3617 at it. 13),,,,63285
csp_top-grt-28,2026-12-27,5295c6d,csp_top,row floorplan trial: csp_top-grt-27's floorplan on the final partitions; terminated in congestion iteration 15 of 30 after two rises,,,,618 (591 H + 27 V at it. 12; 806 at it. 14),,,,
csp_top-grt-29,2026-12-27,a67e610,csp_top,row floorplan trial: centre group and ingress in two fences under the span of the line pins at 63%; stopped in congestion iteration 6 of 30,,,,8009 (3521 H + 4488 V at it. 5),,,,
csp_top-grt-30,2026-12-27,c2f2b47,csp_top,row floorplan trial: ingress in the centre fence and its fan-in eight cells deep; global placement diverged in the memory write buffer's fence (GPL-0305) and nothing was routed,,,,,,,,
csp_top-grt-31,2026-12-27,9bb9abc,csp_top,row floorplan trial: ingress in the centre fence with its fan-in four cells deep; global placement diverged in the memory write buffer's fence (GPL-0305) and nothing was routed,,,,,,,,
csp_top-grt-32,2026-12-27,4ea5223,csp_top,row floorplan trial: shared centre fence at 58%; global placement diverged in the memory write buffer's fence (GPL-0305) and nothing was routed,,,,,,,,
csp_top-grt-33,2026-12-27,6a7730c,csp_top,row floorplan trial: centre group and ingress in one fence under the line pins with the memory write buffer unfenced; stopped in congestion iteration 12 of 30,,,,1238 (1236 H + 2 V at it. 8; spine 71 at it. 11),,,,
csp_top-grt-34,2026-12-27,7d3a8c4,csp_top,row floorplan trial: table of csp_mem_wr in the host fence and the waiting line alone in the memory write buffer's fence; global placement diverged in that fence (GPL-0305) and nothing was routed,,,,,,,,
csp_top-grt-42,2026-12-27,26241fc+,csp_top,row floorplan through the tree with a taller spine (engine strip 5.4 and host strip 16.2 um); global route stopped in congestion iteration 9 of 30,-0.156,-55.136,,6938 (2101 H + 4837 V at it. 8),,,,66252
csp_top-grt-43,2026-12-27,08cda73+,csp_top,row floorplan with the ingress over the centre group; global placement blew up (3.77 m of wire) and repair took 33866 buffers; the repaired placement's trial global route stopped in congestion iteration 4,,,,72459 (40411 H + 32048 V at it. 3),,,,77870
csp_top-grt-44,2026-12-27,08cda73+,csp_top,ingress over the centre group with the fences at 40%; global placement ended at the divergence check; global route stopped in congestion iteration 12 of 30,-0.056,-48.461,,4791 (4590 H + 201 V at it. 8),,,,
csp_top-grt-45,2026-12-27,08cda73+,csp_top,memory write buffer registers held through global placement; the other cells' wire still grew to 3.19 m; stopped after placement,,,,,,,,
csp_top-grt-46,2026-12-27,08cda73+,csp_top,held memory write buffer and a global placement overflow target of 0.3 at a fill of 48%; global route stopped in congestion iteration 4,-0.195,-62.690,,19713 (16529 H + 3184 V at it. 3),,,,
csp_top-grt-47,2026-12-27,08cda73+,csp_top,csp_top-grt-46 with a taller spine (81.81 um); global route stopped in congestion iteration 5,-0.142,-56.201,,21870 (13627 H + 8243 V at it. 4),,,,
csp_top-grt-48,2026-12-27,08cda73+,csp_top,csp_top-grt-46 at a fill of 40%; global route stopped in congestion iteration 5,-0.262,-65.668,,12190 (9897 H + 2293 V at it. 4),,,,
csp_top-grt-49,2026-12-27,08cda73+,csp_top,csp_top-grt-48 at a fill of 34%; global route stopped in congestion iteration 6,-0.188,-58.681,,9017 (7383 H + 1634 V at it. 5),,,,
csp_top-grt-50,2026-12-27,df4b213+,csp_top,csp_top-grt-48 with the tracker 29.376 um east of the middle; global route stopped in congestion iteration 6,-0.344,-65.317,,16606 (16150 H + 456 V at it. 5),,,,
csp_top-grt-51,2026-12-27,df4b213+,csp_top,global route of csp_top-grt-44's tree with a tenth of M4 and M5 in reserve; twelve congestion iterations,-0.516,,-0.234,1087 (router's total; 905 H + 25 V listed at the last iteration),,,,
csp_top-cts-1,2026-12-27,d7b21e5+,csp_top,csp_top-grt-44's placement through the tree with the scan chains stitched again by clock leaf; 2562 hold buffers against 7603,-0.055,-48.491,,,,,,
csp_top-grt-52,2026-12-27,3f33072,csp_top,global route of csp_top-cts-1's tree with a tenth of M4 to M7 in reserve; thirty congestion iterations,-2.673,,-1.528,155 (router's total; 47 H + 2 V listed at the 29th report),,,,
csp_top-trunk-1,2026-12-28,2b63d86+,csp_top,partition trunk copied from clock.tcl and timed alone (placement parasitics; LVT BUFx12f at 112 um: bank pins 305.8 ps),,,,,,,,
csp_bank-route-10,2026-12-28,e8ddd2e,csp_bank,routed at the plan's port budgets (841 ps outside); ECO reroute stopped (DRT-1231),-0.070,,-0.012,0,,1,,
csp_tracker-route-8,2026-12-28,964060d,csp_tracker,stash match at 841 ps outside every pin; routed clean; ECO flavour swaps,-0.058,-1.075,-0.023,0,,0,,
csp_top-cts-2,2026-12-28,532ce59,csp_top,LVT trunk on this round's partitions (tree databases); bank pins 295 to 304 ps; setup after the tree,-0.133,,-0.188,,,,6915.6,41937
csp_bank-eco-4,2026-12-28,9239f38,csp_bank,csp_bank-route-10's database made again; ECO with sizing; finished,-0.052,-1.681,-0.001,0,,1,,
csp_top-cts-3,2026-12-28,b41ea73,csp_top,tree on this round's RTL and partitions (LVT trunk; bank pins 295 to 304 ps); setup after the tree's repair,-0.247,,,,,,7374.0,43713
csp_tracker-eco-4,2026-12-28,9239f38,csp_tracker,csp_tracker-route-8's database made again; ECO with sizing and no hold buffers; finished,-0.057,-1.017,-0.020,0,,0,6985.3,41720
csp_top-grt-53,2026-12-28,b41ea73,csp_top,global route of csp_top-cts-3's tree; stopped at iteration 22 with overflow rising,,,,9592 (report sum at iteration 21),,,,
csp_bank-eco-5,2026-12-28,0c13c3b,csp_bank,ECO on csp_bank-eco-4's routed database with registers and clock cells held from sizing; finished,-0.048,-1.492,-0.003,0,,0,,
csp_bank-revb-3,2026-12-28,0c13c3b,csp_bank,revision B's ECO on csp_bank-eco-5; finished; sign-off --only FAIL (slack, electrical; equiv open),-0.050,-1.580,-0.005,0,,0,,
csp_top-grt-54,2026-12-29,cf9794c,csp_top,tree and thirty-iteration global route with an inverter at each tracker fill pin; total overflow 960; setup on the global route,-2.772,,-0.732,960 (router's total),,,,
csp_tracker-eco-5,2026-12-29,1000726,csp_tracker,csp_tracker-route-8's database; ECO with sized clock and data delay cells (51 and 82); finished,-0.017,-0.069,,0,,0,,41853
csp_tracker-eco-6,2026-12-29,f225c2b,csp_tracker,csp_tracker-route-8's database; ECO with upstream data cells and hold read within 4 ps (52 clock and 109 data delay cells); finished,-0.013,-0.016,,0,,0,,41881
csp_tracker-eco-7,2026-12-29,f225c2b,csp_tracker,swap-only second ECO pass on csp_tracker-eco-6's result; finished; sign-off --only setup +2.5 ps hold +0.8 ps,-0.007,-0.062,,0,,0,,41881
csp_bank-route-11,2026-12-29,f225c2b,csp_bank,rsp_ready beside clk and the enable's gate moved to it; global route (flow),-0.086,-0.231,,0,,5,,
csp_bank-eco-6,2026-12-29,f225c2b+,csp_bank,ECO with hold swaps and the delay ladder plus a swap pass on csp_bank-route-11; finished; sign-off --only setup -3.7 ps hold -23.4 ps,-0.028,-0.383,,0,,0,,30673
csp_bank-revb-4,2026-12-29,8c8b63c+,csp_bank,revision B's ECO on csp_bank-eco-6; finished; full sign-off FAIL on a stale pending row alone,-0.004,-0.008,,0,,0,,
csp_bank-eco-8,2026-12-31,805d1a7,csp_bank,from a clean checkout: csp_bank-route-11 again; ECO of three passes with upstream hold cells in the first; finished; full sign-off setup +2.0 ps hold +2.9 ps (make signoff at 53a87c9),0.002,0.000,0.003,0,,0,4948.5,30650
csp_bank-revb-6,2026-12-31,53a87c9,csp_bank,revision B's ECO on csp_bank-eco-8 in make signoff; finished; full sign-off OPEN setup -0.005 ps hold +1.6 ps,-0.000,-0.000,0.002,0,,0,4969.2,30819
csp_top-route-4,2026-12-31,014fe55,csp_top,tree of make-signoff-1 and twelve-iteration global route in make-signoff-2; detailed route stopped at its ninth iteration (24632 violations),-0.704,,-0.170,4486 (router total),,,,
csp_top-grt-55,2027-01-01,014fe55+,csp_top,trial global route of the repaired placement (partitions' floorplan views); the column over the tracker's west end,-1.043,,-0.009,1997 (router total),,,,
csp_top-grt-56,2027-01-01,014fe55+,csp_top,csp_top-grt-55's placement with M6 over the tracker open between its supply straps (bound),-1.075,,-0.009,291 (router total),,,,
csp_top-grt-57,2027-01-01,014fe55+,csp_top,csp_top-grt-55's placement with M6 over the tracker open between the routed tracker's own M6 shapes,-1.233,,-0.009,376 (router total),,,,
