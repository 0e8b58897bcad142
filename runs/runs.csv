run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date,note
top-1,mds_top,place,-317.8,-176820.0,,,,142404,2026-12-20,first top placement: bank multiplexer by the host pins and isolate from csr drive the long paths
top-1,mds_top,global_route,-405.9,-211211.1,,3390,,142404,2026-12-20,first top route check: M6 1854 M4 786 M2 537
top-2,mds_top,place,-147.4,-3424.1,,,,143778,2026-12-20,bank head registers and OR-chain bus and registered grant; clamp enable copies; banks on the band's south edge
top-3,mds_top,place,-390.5,-27536.9,,,,143773,2026-12-20,isolate and slice-reset synchronisers beside the slices; misses now weak repeaters on the write broadcast
top-4,mds_top,place,,,,,,,2026-12-20,failed: setup repair at placement (+101.6 ps) but slices and mirrored SRAMs off their pin tracks
top-5,mds_top,place,121.0,0.0,,,,143579,2026-12-20,setup repair at placement (-245.0 ps before it); slices and SRAMs on their tracks
top-5,mds_top,global_route,-131.2,-1339.7,,3160,,143579,2026-12-20,SRAMs facing outward: drains cross each bank; M6 2224
top-6,mds_top,place,121.0,0.0,,,,143524,2026-12-20,bank SRAMs face a 24 um channel over the slice's drain pins (-35.4 ps before the repair)
top-6,mds_top,global_route,-153.7,-7014.9,,89,,143524,2026-12-20,M6 77 M4 5 M2 2
top-7,mds_top,place,110.2,0.0,,,,143528,2026-12-20,tag SRAM on the east SRAM; clamps kept from the repair (-39.5 ps before it)
top-7,mds_top,global_route,-125.3,-31160.4,,92,,143528,2026-12-20,study: repair on these global routes ends at +99.6 ps and 0 TNS
top-7x,mds_top,global_route,-142.4,-6952.5,,151,,143530,2026-12-20,study: four rows of cuts in the M5-M8 via stacks; not kept
top-8,mds_top,place,112.0,0.0,,,,143520,2026-12-20,read and completion pins beside the write pins (+7.2 ps before the repair)
top-8,mds_top,global_route,-158.0,-5095.1,,126,,143520,2026-12-20,M6 120 M4 3 M2 1
top-9,mds_top,place,101.7,0.0,,,,143534,2026-12-20,study: bank channel 32 um in place of 24 (-12.9 ps before the repair); not kept
top-9,mds_top,global_route,-120.2,-8186.9,,123,,143534,2026-12-20,study: overflow moves to the new channel edges; M6 116
slice-0,mds_slice,place,28.1,0.0,,,,15708,2026-12-20,CHIEN_POSITIONS 10: 57966 cells in a core of 147.0 x 206.0 um
slice-0,mds_slice,global_route,-74.6,-2545.7,,1272,,15708,2026-12-20,M3 606 M5 271 M4 200; syndrome corner at x 90-150 y 30-60 um
slice-1,mds_slice,place,33.4,0.0,,,,15566,2026-12-20,CHIEN_POSITIONS 8: 56965 cells in a core of 146.3 x 204.9 um
slice-1,mds_slice,global_route,-96.1,-1820.7,,379,,15566,2026-12-20,syndrome and encoder matrices placed as crossbars; 52 syndrome and 11 encoder endpoints fail
slice-2,mds_slice,place,65.6,0.0,,,,15695,2026-12-20,matrices in groups kept apart in synthesis: 58819 cells in a core of 147.0 x 206.0 um
slice-2,mds_slice,global_route,48.4,0.0,,27,,15695,2026-12-20,M3 14 M6 8 M5 5; single edges by the SRAM pin bands
slice-2b,mds_slice,global_route,39.9,0.0,,19,,15676,2026-12-20,study: second placement seed of slice-2
slice-2c,mds_slice,global_route,7.8,0.0,,65,,15023,2026-12-20,study: clock gating in synthesis (50081 cells; core 144.0 x 201.7 um; placed +6.6 ps); not kept
slice-2d,mds_slice,global_route,37.4,0.0,,21,,15695,2026-12-20,study: M5 and M6 straps at 10.8 um; cell IR drop 0.36 -> 1.33%; not kept
slice-2e,mds_slice,global_route,-9.4,-9.4,,4,,15678,2026-12-20,study: M4-M6 reserve 0.15 (0 to 5 tracks over four seeds) with 2.7-3.3% of the die over 100%; not kept
slice-2f,mds_slice,global_route,13.6,0.0,,24,,15785,2026-12-20,study: corrector register split by half (+514 cells); not kept
slice-3,mds_slice,place,65.6,0.0,,,,15695,2026-12-20,slice-2 with the scan output budget in place of its false path
slice-3,mds_slice,global_route,48.4,0.0,,27,,15695,2026-12-20,as slice-2; all 25 edges have free tracks
top-10,mds_top,place,45.3,0.0,,,,143529,2026-12-20,final trial run at 9d0a4b6 with scan outputs timed in every mode (SLVT 4.7%)
top-10,mds_top,global_route,-195.8,-28846.1,,83,,143529,2026-12-20,no repair on global routes; write broadcast and slice readies into wr_main
slice-3,mds_slice,cts,38.4,0.0,10.0,,,16031,2026-12-20,clock tree from the north pin with SRAMs on leaf nets; latency 305-317 ps and skew 12 ps (timer 57 ps) at SS; repair at SS and FF added 4037 hold buffers; before repair setup +23.9 and hold -72.9 ps
slice-3,mds_slice,global_route,20.5,0.0,11.9,30,,16119,2026-12-20,after repair on the global routes (before: setup -9.2/-13.0 and hold -2.8 ps; 759 hold buffers added); no antenna violations
slice-3,mds_slice,route,49.5,0.0,11.1,,0,16119,2026-12-20,detailed route with 8 threads in 24 to 30 s; extracted parasitics; hold +17.5 ps at SS and +11.1 ps at FF; scan chains not stitched
slice-4,mds_slice,route,48.2,0.0,8.8,38,0,16143,2026-12-20,scan chains stitched (8 x 1038/1039); placed -35.5 ps on an encoder path loaded by a scan input; sign-off slice_1: setup +52.1 ps and hold +10.0 ps; IR 1.66% VDDS and 1.59% VSS at the 64x21 SRAMs
slice-5,mds_slice,route,52.1,0.0,4.0,37,0,16153,2026-12-20,M5 straps 1.08 um apart over the SRAMs (macro grid with a halo); sign-off slice_2: IR 0.66% VDDS and 1.69% VSS at rails beside the SRAMs that lost their vias
slice-6,mds_slice,route,51.3,0.0,12.8,34,0,16237,2026-12-21,macro grid ends at the SRAM edge; request and response registers beside their pins (600 ps budgets); hold margin 20 ps; sign-off slice_3: setup +68.6 ps and hold +11.9 ps; IR 0.48% VDDS and 0.52% VSS; fails ir alone
top-11,mds_top,route,-27.4,-914.0,0.1,1594,0,145154,2026-12-20,first routed top with slice-5 views; routed repair to -25.5 ps and hold +10.2 ps; sign-off top_1: setup -34.0 ps (151 endpoints; slice 3 ready to wr_main); slew 4.4 ns on the test_mode net; IR 11.7% VDD and 12.7% VSS; 333 M6.W.2 markers; clock slew 86.7 ps at TT
top-12,mds_top,global_route,-245.4,-115689.9,-158.5,2704,,,2026-12-20,grid study: M5 straps 5.4 um and M8 straps 10 um apart; global route overflowed by 2704 tracks and missed setup by 245 ps; stopped and not kept
top-13,mds_top,route,-31.0,-6078.8,-4.9,113,0,145703,2026-12-21,"slice-6 views; M8/M9 2.0 um; six rows of cuts in the M5 to M8 stacks; hold repair stopped at its buffer limit (11610) after the tree; three routed repairs gave -115.8, -254.8 and -253.3 ps and were not kept; sign-off top_2"
slice-7,mds_slice,route,32.4,0.0,10.8,96,0,16187,2026-12-21,M5 straps 2.7 um apart; sign-off ir alone: 0.356% VDDS and 0.327% VSS; whole runs slice_4 (fails record alone) and slice_5
top-14,mds_top,global_route,-418.1,-30752.3,9.6,4835,,,2026-12-21,grid study: M5 2.7 um; M8 pairs every 6 um; SRAM straps 2.16 um with stacks; M7 2.7 um; stopped and not kept
top-15,mds_top,place,-144.0,,,1679,,,2026-12-21,grid study at placement: as top-14 with two cuts a via and M7 5.4 um (route check)
top-16,mds_top,place,-147.0,,,70,,,2026-12-21,grid study at placement: M5 5.4 um; no SRAM straps; drop estimate VDD 2.48%
top-17,mds_top,place,,,,1405,,,2026-12-21,grid study at placement: M5 2.7 um with SRAM straps 10.8 um
top-18,mds_top,place,,,,145,,,2026-12-21,grid study at placement: M5 2.7 um; M8 pairs every 12 um in the band; two cuts; kept (drop estimate VDD 2.02%)
top-19,mds_top,place,,,,1176,,,2026-12-21,grid study at placement: as top-18 with three cuts a via
top-20,mds_top,place,,,,1321,,,2026-12-21,grid study at placement: as top-18 with six cuts a via
top-21,mds_top,route,,,,1354,1254,,2026-12-21,kept grid with the slices' macro grid at their edge: 1254 router violations along the slices' north edges; halo restored
top-22,mds_top,route,-7.2,-29.5,-8.9,446,0,,2026-12-21,halo 2 um; SRAM clocks one buffer above the leaf (4245 hold buffers); test_mode net still unbuffered
top-23,mds_top,route,-26.6,-2665.4,7.9,1508,0,145250,2026-12-21,test_mode tree estimated and held (5861 hold buffers); routed repair: -113.9 ps and 10561 nets rerouted; not kept
top-24,mds_top,route,-26.2,-2615.5,7.9,1508,0,145250,2026-12-21,routed top-23 with the clock balance of 3 port registers only; sign-off top_3
slice-7,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-21,make signoff on a clean checkout before the balance on global routes (same layout as before): sign-off slice_6 SIGNOFF PASS
top-24,mds_top,signoff,7.2,0.0,1.4,1508,0,145250,2026-12-21,make signoff on a clean checkout before the balance on global routes (same layout as before): sign-off top_3 open on ir (VDD 3.162% and VSS 3.567%) and clocks (port skew 50.8 ps); flat timing -29.1 ps at SS
top-25,mds_top,route,-29.2,-2552.5,8.2,1508,0,,2026-12-21,port registers balanced on the global routes with 30 ps of hold room at their inputs: 8 of 48 delayed and 40 still early; not kept
top-26,mds_top,route,-24.5,-931.8,7.2,1508,0,145156,2026-12-21,port registers balanced on the global routes ahead of hold repair: all 48 delayed; clamp hold buffers 810 to 429; none early on the extracted wires
slice-8,mds_slice,route,48.2,0.0,12.1,57,0,16253,2026-12-21,output port buffers at their pins: model check within 8.2 ps (1.6%) at SS on every arc; taken back after top-27
top-27,mds_top,route,-132.5,-4812.4,9.8,1041,0,145216,2026-12-21,slice-8 views with the balance of top-26: slice 3's tag-mismatch event to the register block across the die; not kept
top-26,mds_top,signoff,4.2,0.0,2.7,1508,0,145156,2026-12-21,sign-off top_4 limited to clocks slack and electrical: port skew 20.6 ps at SS (0 of 1881 over); flat timing -27.1 ps at SS and hold +1.4 ps at FF
top-26,mds_top,signoff,4.2,0.0,2.7,1508,0,145156,2026-12-21,whole sign-off top_5 with the slice of slice_6: SIGNOFF OPEN on ir alone (VDD 3.161% and VSS 3.569%); 30 checks passed
slice-7,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-21,release 1.0: make signoff at f055f77 on a clean checkout (layout of slice-7 again): sign-off slice_7 SIGNOFF PASS; make check-model passes at SS TT FF
top-26,mds_top,signoff,4.2,0.0,2.7,1508,0,145156,2026-12-21,release 1.0: make signoff at f055f77 on a clean checkout (layout of top-26 again): sign-off top_6 SIGNOFF OPEN on ir alone (VDD 3.161% and VSS 3.569%); flat timing -27.1 ps at SS and hold +1.4 ps at FF
top-28,mds_top,route,-26.0,,6.7,1508,0,,2026-12-21,tree-stage hold buffers after the 48 balanced port registers taken out before hold repair: only 1 found (the write-data chains come from the hold repair on global routes); not kept
top-29,mds_top,eco,0.3,0.0,-4.4,1508,0,,2026-12-21,routed top-26 with whole hold-buffer chains taken out on paths missing setup where hold keeps their delay and 15 ps at each corner (247 buffers; a first try stopped on its count check: 249 named and 247 removed): hold -8.8 ps at SS and -4.4 ps at FF where two chains lie on one path; not kept
top-30,mds_top,eco,-22.2,-227.6,7.2,1508,0,,2026-12-21,as top-29 with twice the chain delay: 173 buffers; hold met but the worst write-data chains stay whole; not kept
top-31,mds_top,eco,0.6,0.0,7.2,1508,0,,2026-12-21,as top-30 taking out the slowest buffers of each chain while hold keeps twice their delay and 15 ps (220 buffers and 395 nets); flat timing -1.4 ps at SS on one write-data output (584618a)
top-32,mds_top,eco,6.4,0.0,7.2,1508,0,145123,2026-12-21,as top-31 on paths within 10 ps of missing setup (395 buffers and 865 nets rerouted; 0 router violations) (ec4242f)
slice-7,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-21,release 1.0: signoff run --release on the build of f055f77: SIGNOFF PASS (29 passed)
top-26,mds_top,signoff,4.2,0.0,2.7,1508,0,145156,2026-12-21,release 1.0: signoff run --release on the build of f055f77: SIGNOFF FAIL on ir alone (30 passed)
top-32,mds_top,signoff,16.6,0.0,2.1,1508,0,145123,2026-12-21,sign-off top_7 limited to slack and electrical (both pass); flat timing -1.5 ps at SS and hold +3.5 ps at FF; floorplan scan isolation reset and power-intent checks pass
top-33,mds_top,eco,6.0,0.0,4.9,1508,0,,2026-12-21,as top-32 with a setup room of 20 ps (710 buffers and 1884 nets rerouted; 0 router violations); sign-off slack only: setup +16.1 ps but hold -0.8 ps at FF on host_rd_addr[29] to u_request_dist/rd_main[45] where the flow read at least +4.9 ps; not kept
top-34,mds_top,eco,-55.9,,-1.5,955,0,,2026-12-21,64x28 macro grid of M5 straps 1.08 um apart in the grid stage with the band's M8 pairs closed up over the 64x28 row and its VDDS M9 given to VDD and VSS: placement and tree changed (395 early port registers at global route); router estimate of the drop 2.28% VDD 2.41% VSS; not kept
top-35,mds_top,eco,-171.7,,4.0,913,0,,2026-12-21,as top-34 with four rows of cuts in the 64x28 stacks and M8 straps joined to M9 between the band's pairs: routed -172.0 ps; router estimate 1.92% VDD 1.96% VSS; not kept
top-36,mds_top,eco,6.6,0.0,7.1,1508,0,145123,2026-12-21,release 1.0 grid with the band's VDDS M9 given to VDD and VSS and 13 M8 straps joined to M9 between the band's pairs: placement and tree as top-32; router estimate 2.40% VDD 3.13% VSS (release 1.1 grid)
top-37,mds_top,eco,-26.0,,9.7,1353,202,,2026-12-21,as top-36 with two M5 straps of each net between the core's over each 64x28 and a VSS M8 strap over it added in the route stage: tree as top-32 but 202 Rect Only markers on M6 (stack fill not copied); router estimate 1.59% VDD 1.73% VSS; not kept
top-38,mds_top,eco,-67.5,,9.3,1353,0,,2026-12-21,as top-37 with the stacks' M6 fill copied: routed -68.0 ps on slice 3 write data and request distributor inputs; not kept
top-39,mds_top,eco,-10.2,,7.2,1496,0,,2026-12-21,as top-38 with one strap between: write-data outputs -10.2 ps in the flow and six pins over the slew limit; router estimate 1.78% VDD 1.91% VSS; not kept
top-40,mds_top,eco,,,,1508,4,,2026-12-21,top-36 routed with the 64x28 straps of top-38 added in the ECO stage and the 771 nets over the 64x28s routed again: detailed route from 1119 violations down to 4 and oscillating; stopped after 14 minutes (run to its end as top-43)
slice-8,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-21,release 1.1: make signoff on a clean checkout of 7cc5e9d (slice_8): SIGNOFF PASS (28 passed); same layout as slice-7
top-41,mds_top,signoff,15.9,0.0,2.8,1508,0,145123,2026-12-21,"release 1.1: make signoff on a clean checkout of 7cc5e9d (top_8): SIGNOFF OPEN on ir alone (VDD 2.591% VSS 3.163% VDDS 1.852%; 29 passed); flow 6.6 ps after the ECO stage with 716 hold buffers out; own checks all pass (flat timing +8.7 ps at SS, hold +4.2 ps at FF)"
top-42,mds_top,eco,6.6,0.0,7.4,1508,0,,2026-12-21,"top-41 with one M5 strap of each net between the core's over each 64x28 and a VSS M8 strap above added in the ECO stage (41 straps and 521 vias; 771 nets over the 64x28s routed again; 0 router violations) (c433988); sign-off top_9 limited to ir slack electrical: slack and electrical pass (+14.3 ps at SS, +3.0 ps at FF); drop VDD 2.093% VSS 2.077%"
top-43,mds_top,eco,6.7,0.0,7.6,1508,0,,2026-12-22,as top-40 run to its end: two M5 straps of each net between the core's over each 64x28 added in the ECO stage (81 straps and 961 vias; 2591 nets routed again; 0 router violations after 21 minutes) (9f225c9); sign-off top_10 limited to ir slack electrical: all pass; drop VDD 1.846% VSS 1.869% VDDS 1.852%; setup +15.6 ps at SS and hold +4.0 ps at FF
slice-8,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-22,release 1.1: signoff run --release on the build of 7cc5e9d: SIGNOFF PASS (29 passed)
top-41,mds_top,signoff,15.9,0.0,2.8,1508,0,145123,2026-12-22,release 1.1: signoff run --release on the build of 7cc5e9d: SIGNOFF FAIL on ir alone (30 passed)
top-43,mds_top,signoff,,,,1508,0,,2026-12-22,sign-off top_11 limited to drc lvs grid routing on the layout of top-43 in the development build: all four pass (DRC 0 on 428 windows)
slice-9,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-22,release 1.2: make signoff on a clean checkout of 0bedd24 (slice_9): SIGNOFF PASS (27 passed; lock not applicable in that run and PASS when run alone); same layout as slice-7 and slice-8
top-44,mds_top,signoff,15.6,0.0,4.0,1508,0,145123,2026-12-22,release 1.2: make signoff on a clean checkout of 0bedd24 (top_12): SIGNOFF PASS (29 passed; lock not applicable in that run and PASS when run alone); same layout as top-43; drop VDD 1.846% VSS 1.869% VDDS 1.852%; own checks all pass (flat timing +10.8 ps at SS and +4.7 ps hold at FF)
slice-9,mds_slice,signoff,44.5,0.0,11.2,96,0,16187,2026-12-22,release 1.2: signoff run --release on the build of 0bedd24: SIGNOFF PASS (29 passed)
top-44,mds_top,signoff,15.6,0.0,4.0,1508,0,145123,2026-12-22,release 1.2: signoff run --release on the build of 0bedd24: SIGNOFF PASS (31 passed)
slice-12,mds_slice,eco,33.2,0.0,8.2,,0,,2026-12-22,slice tree of super-low threshold BUFx24/16f/12f with leaf clusters at most 20 um and double spacing above the leaves (2e023d0): insertion delay 132.8 ps at FF and 186.3 ps at SS from the timing model; 4680 hold buffers; reproduced exactly on a rebuilt machine from committed files
top-47,mds_top,eco,61.6,0.0,3.8,2086,0,144409,2026-12-22,clock trunk from the floorplan on the slice-12 views (8537d4b): groups balanced at 305 to 314 ps at FF on the global routes; mean clock arrival of the port registers 473 ps at SS (689 in release 1.2); 5417 hold buffers; std cells 6936 um2; partial sign-off limited to slack electrical clocks: slack and clocks pass and one pin over its slew limit (0.336 ns at SS)
top-48,mds_top,eco,61.6,0.0,3.8,2086,0,,2026-12-22,as top-47 rebuilt with the ECO stage's driver strengthening for slew (81b1f9a): three drivers a step stronger and one more; 17 nets routed again with no violation; 0 pins over their slew limit in the flow; not yet signed off
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-22,sign-off slice_10: whole run on the slice-12 layout in the development build: SIGNOFF PASS (29 passed); 54.96 mW
top-49,mds_top,eco,57.3,0.0,8.4,1266,0,,2026-12-22,top-48 with each slice's clock gate put 1 um above the slice's north edge at its clock pin and the tree stage's 35 delay buffers taken out before a fresh balance on the global routes: groups at 283 to 296 ps at FF on the global routes; 9590 hold buffers; not adopted
top-50,mds_top,eco,47.6,0.0,5.0,2086,0,,2026-12-22,top-48 with the fresh balance on the global routes alone: groups at 283 to 295 ps at FF; 9119 hold buffers (4070 in front of u_response_merge against 1810); not adopted
top-51,mds_top,eco,58.9,0.0,8.1,1266,0,,2026-12-22,top-48 with the clock gates at their slices' pins alone: groups at 301 to 314 ps at FF; 9208 hold buffers; not adopted
top-52,mds_top,eco,-34.1,,7.6,1246,0,,2026-12-22,top-50 with the band balanced 12 ps at FF ahead of the slices: band at 279 to 289 ps and slices at 297 to 305 ps; 5875 hold buffers; setup missed by 34.1 ps at SS; not adopted
top-53,mds_top,eco,47.6,0.0,3.7,1175,0,,2026-12-22,top-50 with the band balanced 24 ps at FF ahead of the slices: band at 266 to 276 ps; 6387 hold buffers; not adopted
top-48,mds_top,signoff,63.9,0.0,3.0,2086,0,,2026-12-22,sign-off top_13 on the top-48 layout in the development build without drc and the function checks: all 25 run pass; power 317.2 mW at TT (clock 6.73 mW); mean clock arrival 291.6 ps at FF and 428.1 ps at SS; port skew 40.8 ps; drop 1.859%; std cells 6936.8 um2
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-22,release 1.3: make signoff on a clean checkout of 8dd458e beside the locked files (slice_11): SIGNOFF PASS (28 passed; lock run); same layout as slice-12; own checks all pass
top-48,mds_top,signoff,63.9,0.0,3.0,2086,0,,2026-12-22,release 1.3: make signoff on a clean checkout of 8dd458e beside the locked files (top_14): SIGNOFF PASS (30 passed; lock run); same layout as top-48; 317.2 mW; drop VDD 1.859% VSS 1.838% VDDS 1.843%; own checks all pass (flat timing +49.3 ps at SS and +3.3 ps hold at FF)
top-48,mds_top,signoff,63.9,0.0,3.0,2086,0,,2026-12-22,release 1.3: signoff run --release on the build of 8dd458e: SIGNOFF PASS (31 passed)
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-22,release 1.3: signoff run --release on the build of 8dd458e: SIGNOFF PASS (29 passed)
eco-1,mds_top,eco_patch,,,,,,,2026-12-22,counter-clear patch on top-48's final database: 85 gates and 15 registers from the patched RTL's synthesis (100 cells) and 21 join cells; 121 cells placed in the register block's fence with every start cell locked; equivalence with the patched synthesis passes before routing
eco-1,mds_top,eco_route,71.6,0.0,-18.5,,0,,2026-12-22,182 changed nets routed with every other net held; attempt 1 stopped on a shut-in pin (DRT-0073); attempt 2 left 55 violations on M2; attempt 3 released 208 held nets and routed clean; hold fails only at the new wdata_in[3:2]
eco-1,mds_top,eco_repair,71.6,0.0,1.2,,0,,2026-12-22,two delay buffers on each of wdata_in[3:2] (router's timing; the worst hold is a start path); the router's own repair tried first inserted 1994 buffers and resized 194 cells for these two endpoints and was not kept
eco-1,mds_top,signoff,63.9,0.0,2.9,,,6951.9,2026-12-22,sign-off run eco_1 without drc mutants coverage record: 28 passed; frozen passes; 125 cells added; 0 moved removed resized; 210 nets rerouted (bound 357); port skew 40.8 ps; 317.21 mW; drop as release 1.3; own checks on the ECO netlist pass
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.4: make signoff on a clean checkout of 53cd4d4 beside the locked files (slice_12): SIGNOFF PASS (28 passed; lock run); same layout as slice-12
top-48,mds_top,signoff,63.9,0.0,3.0,2086,0,,2026-12-23,release 1.4: release 1.3's top signed off again in the same make signoff (top_15): SIGNOFF PASS (30 passed); same layout as top-48
eco-1,mds_top,signoff,63.9,0.0,2.9,,0,6951.9,2026-12-23,release 1.4: the counter-clear ECO's top in the same make signoff (eco_2): SIGNOFF PASS (31 passed; frozen and goals pass; mutants 28 of 30 and 20 of 20); same layout as eco-1; own checks on both tops pass
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.4 second build: make signoff on a new clean checkout of 53cd4d4 (slice_13): SIGNOFF PASS (28 passed); same final DEF as slice-12 and the same recorded figures
top-48,mds_top,signoff,63.9,0.0,3.0,2086,0,,2026-12-23,release 1.4 second build: release 1.3's top in the same make signoff (top_16): SIGNOFF PASS (30 passed); same final DEF as top-48
eco-1,mds_top,signoff,63.9,0.0,2.9,,0,6951.9,2026-12-23,release 1.4 second build: the ECO's top in the same make signoff (eco_3): SIGNOFF PASS (31 passed); same final DEF and GDS as eco-1; own checks on both tops pass
eco-1,mds_top,signoff,63.9,0.0,2.9,,0,6951.9,2026-12-23,release 1.4: signoff run --release on the ECO's configuration of the second build: SIGNOFF PASS (32 passed; record 19 of 19; goals 5 of 5; frozen 7 of 7)
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.4: signoff run --release on the slice's configuration of the second build: SIGNOFF PASS (29 passed; record 18 of 18)
top-54,mds_top,route,31.6,0.0,7.5,819,0,145023,2026-12-23,RTL with the isolation mend and the counter-clear register; banks 4 um above their slices; overflow 555 tracks on M6 at bank 0 and bank 2 from the write broadcast to the far slices; clock groups about 356 ps at FF; not adopted (run record Top routing gate)
top-55,mds_top,floorplan,,,,,,,2026-12-23,as top-54 with the banks 10 um above their slices: the grid stage stopped (no M8 strap over bank 0's 64x28)
top-56,mds_top,floorplan,,,,,,,2026-12-23,as top-55 with 12 um: the grid stage stopped the same way
top-57,mds_top,route,46.7,0.0,3.7,516,4,144481,2026-12-23,as top-54 with 14 um at 4 threads: 516 tracks and 4 router violations; not adopted
top-58,mds_top,route,38.7,0.0,5.1,240,0,145023,2026-12-23,as top-54 with 16 um at 4 threads: 240 tracks; adopted
top-59,mds_top,eco,61.5,0.0,2.7,240,0,145023,2026-12-23,bank gap 16 um at 8 threads (85ebc7a): same 240 tracks as top-58; routed stage buffered one kept clamp's net for slew and mended one hold endpoint (-1.0 to +2.7 ps at FF) with a delay buffer
top-60,mds_top,eco,48.2,0.0,6.4,209,0,144856,2026-12-23,as top-59 with three tag straps of each net between the core's M5 straps over the 64x28s (29444f6) for the drop of 2.016% on VDD that the sign-off read on top-59 at the 64x28s; same bump map
top-59,mds_top,signoff,63.0,0.0,4.0,240,0,,2026-12-23,partial sign-off top_17 on the development build (--only slack electrical clocks ir): slack electrical and clocks pass; ir fails with VDD 2.016% at bank 3's 64x28 (14.1 mV) and VSS 2.00%
top-60,mds_top,signoff,37.6,0.0,7.0,209,0,,2026-12-23,partial sign-off top_18 on the trial tree (--only ir slack electrical clocks): ir passes with VDD 1.85% and VSS 1.86%; slack and electrical pass
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.5 first build: make signoff on a clean checkout of 0ef49e9 (slice_14): SIGNOFF PASS (28 passed)
top-60,mds_top,signoff,37.6,0.0,7.0,209,0,7383.0,2026-12-23,release 1.5 first build of 0ef49e9 (top_19): SIGNOFF FAIL on crossings alone (two counter-clear crossings missing from the configuration); own checks pass (flat timing +37.1 ps setup at SS and +7.0 ps hold at FF)
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.5: make signoff SIGNOFF_FLAGS=--release at 97c880e in the same checkout (slice_15): SIGNOFF PASS (29 passed; record 18 of 18)
top-60,mds_top,signoff,37.6,0.0,7.0,209,0,7383.0,2026-12-23,release 1.5: same run (top_20): SIGNOFF PASS (31 passed; lock 2 of 2; record 19 of 19); own checks pass; 315.68 mW; drop VDD 1.853% VDDS 1.843% VSS 1.876%; port skew 32.9 ps; mean clock arrival 309.8 ps at FF; 9909 hold buffers
slice-12,mds_slice,signoff,53.7,0.0,9.4,,0,,2026-12-23,release 1.5 second build: make signoff SIGNOFF_FLAGS=--record on a fresh clone of 97c880e (slice_16): SIGNOFF PASS (28 passed); same final DEF as the first build
top-60,mds_top,signoff,37.6,0.0,7.0,209,0,7383.0,2026-12-23,release 1.5 second build in the same run (top_21): SIGNOFF PASS (30 passed); own checks pass; same final DEF and GDS as the first build; record unchanged
