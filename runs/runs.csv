run,commit,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
size-1,4d103dc,sct_tile,synthesis,,,,,,3430.9,size_trial.rst
tile-p1,4d103dc,sct_tile,placement,160.4,0.0,7.1,,,3702.4,tile_p1.rst
check-1,f4c65a6,sct_tile,placement,,,,,,,check_fault.rst
tile-r1,f4c65a6,sct_tile,sign-off,138.9,0.0,5.7,0,0,4215.4,tile_r1.rst
tile-c1,f4c65a6,sct_tile,placement,238.5,0.0,7.1,,,3834.0,tile_c1.rst
gate-1,0148d81,sct_tile,gate-level,,,,,,,tile_r1.rst
top-p1,fda4b58,hoya_sct,placement,13.8,0.0,17.8,16335,,5915.1,top_p1.rst
top-p2,5514122,hoya_sct,placement,-843.1,-20081.3,9.4,21789,,7231.5,top_p1.rst
tile-r2,1164a8e,sct_tile,sign-off,152.7,0.0,5.1,0,0,4343.6,tile_r2.rst
top-p3,1164a8e,hoya_sct,placement,-131.7,-1685.6,17.4,82800,,6084.4,top_p3.rst
top-p4,1164a8e,hoya_sct,global route,-980.8,,,76988,,6084.4,top_p3.rst
top-p5,1164a8e,hoya_sct,placement,-64.5,-7165.8,8.4,44315,,,top_p3.rst
top-p6,9b0913d,hoya_sct,placement,15.6,0.0,8.7,3449,,6078.9,top_p3.rst
top-p7,0879ac0,hoya_sct,placement,14.6,0.0,8.7,1497,,,top_p3.rst
tile-r3,735e912,sct_tile,sign-off,150.9,0.0,5.2,0,0,4343.6,tile_r2.rst
top-c1,ddacb90,hoya_sct,clock tree,-10.6,-10.6,-18.8,158634,,,top_c1.rst
top-c2,ddacb90,hoya_sct,clock tree,-36.6,-379.7,-4.8,,,,top_c1.rst
top-g1,ddacb90,hoya_sct,global route,,,,1739,,,top_g1.rst
top-j1,ddacb90,hoya_sct,global route,-1064.0,,,5,,,top_g1.rst
top-p8,771d258,hoya_sct,placement,12.5,0.0,8.3,,,6117.8,top_g1.rst
top-c3,771d258,hoya_sct,clock tree,-122.9,-484.0,5.2,,,,top_g1.rst
top-g2,626f3be,hoya_sct,global route,-42.8,-905.3,-88.5,0,,,top_g1.rst
top-c4,none,hoya_sct,clock tree,-80.1,-1053.5,-23.3,,,,top_c1.rst
top-c5,1337fbe,hoya_sct,clock tree,-5.4,-10.3,6.4,,,,top_c1.rst
top-r1,626f3be,hoya_sct,detailed route,,,,0,15,,top_g1.rst
top-c6,c2d4543,hoya_sct,clock tree,-5.4,-10.3,6.4,,,,top_r2.rst
top-g3,c2d4543,hoya_sct,global route,-91.9,-218.8,-142.6,0,,,top_r2.rst
top-r2,c2d4543,hoya_sct,detailed route,,,,0,24,,top_r2.rst
top-e1,none,hoya_sct,hold ECO,-121.6,-1498.4,-63.3,,,,top_r2.rst
top-g4,none,hoya_sct,global route,,,,,,,top_r2.rst
top-g5,2ff9392,hoya_sct,global route,-66.1,-629.8,-34.7,0,,,top_r2.rst
top-s0,626f3be,hoya_sct,sign-off,,,,,,,top_r2.rst
tile-r4,1e99a2e,sct_tile,sign-off,,,,,,,top_r2.rst
top-r3,2ff9392,hoya_sct,detailed route,,,,0,13,,top_r2.rst
top-f1,2ff9392,hoya_sct,final,-228.8,-8385.9,-96.6,0,13,,top_r2.rst
top-s1,1e99a2e,hoya_sct,sign-off,-203.3,,-96.6,,13,,top_r2.rst
top-e2,none,hoya_sct,hold ECO,-228.8,-8385.9,-96.6,0,,,top_rel1.rst
top-a1,2ff9392,hoya_sct,reading of top-f1,,,,,,,top_rel1.rst
top-c7,none,hoya_sct,clock tree,-17.4,-43.8,6.4,,,,top_rel1.rst
top-g6,none,hoya_sct,global route,-227.7,-1143.0,-16.3,0,,,top_rel1.rst
rel-1,950f553,sct_tile,sign-off,,,,,0,,top_rel1.rst
rel-1,950f553,hoya_sct,sign-off,-162.7,,-77.5,0,6,,top_rel1.rst
top-t2,none,hoya_sct,global route (overflow 354),,,,354,,,top_t5.rst
top-t4,none,hoya_sct,global route (overflow 198),,,,198,,,top_t5.rst
top-t5,4076931,hoya_sct,global route (second route overflow 454),5.2,,,454,,,top_t5.rst
top-t6,c73a356,hoya_sct,sign-off (development build),-19.6,-54.8,-47.1,0,178,,top_t6.rst
top-e3,0e771ff,hoya_sct,hold ECO (stopped in detailed route),-15.4,-38.9,-47.1,,,,top_e3.rst
top-h1,fe02557,hoya_sct,global route (GRT-0232 in repair),,,,,,,top_rel2.rst
rel-2,4adf5ff,sct_tile,sign-off (release bars),152.7,0.0,5.1,,0,6826.1,top_rel2.rst
rel-2,4adf5ff,hoya_sct,global route (stopped in repair),,,,,,,top_rel2.rst
top-h2,none,hoya_sct,global route,-13.4,-644.4,0.0,0,,,top_rel2.rst
rel-3,0a9a932,sct_tile,sign-off,152.7,0.0,,,0,,top_rel3.rst
rel-3,0a9a932,hoya_sct,global route (overflow 366),7.5,0.0,-2.6,366,,,top_rel3.rst
top-gA,none,hoya_sct,global route (first route),,,,130,,,top_rel3.rst
top-gB,none,hoya_sct,global route (first route),,,,130,,,top_rel3.rst
top-gC,none,hoya_sct,global route (first route),6.0,0.0,6.7,510,,,top_rel3.rst
top-gC2,none,hoya_sct,global route (first route),6.0,0.0,6.7,257,,,top_rel3.rst
top-gD,none,hoya_sct,global route (first route not ended),-106.5,-122.6,6.6,,,,top_rel3.rst
top-t7a,none,hoya_sct,clock tree (stopped: chain of scan_out[215] ended in the drain strip),-104.3,-166.4,4.4,,,,top_t7.rst
top-t7,2670a15,hoya_sct,global route (first route stopped in round 25; judgment route 13894 after 3 rounds),-37.3,-115.4,4.1,,,,top_t7.rst
top-g10,none,hoya_sct,global route (first route; wide rule taken off clknet_clk_tiles_south after 30 rounds; stopped),,,,,,,top_t7.rst
top-t8,none,hoya_sct,clock tree (judgment route 15066 after 3 rounds),-416.6,-11335.6,6.2,,,,top_t7.rst
top-t9,14b205f,hoya_sct,global route (first route: overflow after 30 rounds and wide rule taken off clknet_clk_tiles_south_west; stopped; judgment route 6674 after 3 rounds),10.5,0.0,5.4,,,,top_t7.rst
top-fb,none,hoya_sct,global route (judgment route 5685 after 3 rounds; trial buffers did not split the feature nets),,,,,,,top_t7.rst
top-t10,none,hoya_sct,clock tree (judgment route 2275 after 3 rounds),1.7,0.0,5.2,,,6310.3,top_t10.rst
top-t11,8b36628,hoya_sct,global route (first route of 60 rounds ended after 58 with 271 over; judgment route 649 after 3 rounds and 501 after 12),-11.7,-11.7,6.0,271,,6305.4,top_t10.rst
top-t12,none,hoya_sct,global route (first route ended 60 rounds with 163 over; judgment route 362 after 24 rounds),5.5,0.0,0.0,163,,6362.2,top_t10.rst
top-t13,none,hoya_sct,clock tree (judgment route 629 after 24 rounds; lanes in the band not kept),-10.4,-10.4,7.7,,,6313.6,top_t10.rst
top-t14,none,hoya_sct,clock tree (judgment route 540 after 3 rounds; broadcast registers at mid-height in the band not kept),-0.5,-0.5,-5.1,,,,top_t10.rst
top-t15,3506c87,hoya_sct,global route (first route ended without overflow after 40 rounds; top flip-flops' clock 527.5 to 998.1 ps on its estimates; stopped as the repair began),-529.6,-49194.3,-383.1,0,,6362.2,top_t15.rst
top-t16,32c48ea,hoya_sct,global route (first route ended 60 rounds with 28 over; slacks from its 15-round judgment route: 160 over and top flip-flops' clock 497.1 to 604.2 ps),-77.8,-4587.8,-24.8,28,,6362.2,top_t15.rst
top-t17,none,hoya_sct,global route (stopped in round 25; its judgment route left 139 after 30 rounds with the wide rule taken off clknet_clk_tiles_south_west and top flip-flops' clock 526.2 to 737.5 ps),-91.9,-8633.7,-140.7,,,6362.2,top_t15.rst
top-t18,76eb74d,hoya_sct,global route (first route ended without overflow after 46 rounds and the repair routes left none; slacks before the repair; stopped in the first hold window after an hour),-1170.8,-14076.3,-70.3,0,,,top_t18.rst
top-t20,none,hoya_sct,clock tree (array region tree built by hand at the band's edge; top flip-flops 511.0 to 563.0 ps; its 15-round judgment route met the router's removal of the wide rule as did the baseline's; not kept),8.9,0.0,2.2,,,,top_t18.rst
top-t19,8916261,hoya_sct,final (global route at f692ea2 with no overflow in its seven routes and 678 delay cells; detailed route at 1f33ca6 with 8 router markers; final at 8916261; slacks from the final stage on its extraction; tile pins 415.0 to 551.1 ps and all flip-flops 727.8 ps insertion and 253.6 ps skew at SS),-70.0,-2610.6,-105.3,0,8,,top_t19.rst
top-t21,none,hoya_sct,global route (array tree of top-t20 on the clock tree; no overflow; 194 delay cells; top flip-flops 511.3 to 606.5 ps on the route; not committed),-65.3,-95.5,-11.7,0,,,top_t19.rst
tile-r4,a54c642,sct_tile,sign-off,152.8,0.0,5.1,0,0,4343.6,tile_r4.rst
top-t23,de7b04e,hoya_sct,clock tree (drain flags and the finder's first mend; stopped in its first global route when that mend was replaced),-0.5,-0.5,5.7,,,,top_t24.rst
top-t24,0a2fb0f,hoya_sct,global route (no overflow in its six routes; 369 delay cells; setup miss on scan_in[192] whose pin lies about 475 um east of its chain's head),-213.6,-241.8,0.0,0,,,top_t24.rst
top-t25,f0a9109,hoya_sct,sign-off (development build; global placement to global route at 30e4e2b with no overflow in its six routes and 58 delay cells; detailed route and final and sign-off at f0a9109 with the same flow files; 14 router markers; SIGNOFF FAIL: lvs on one router short and open routing and slack and clocks and electrical and ir and drc; flat clock 551.1 ps insertion and 74.6 ps skew at SS and tile pins 350.5 to 369.8 ps),-69.1,-470.9,-21.9,0,14,7460.0,top_t24.rst
top-t26,490ee4a,hoya_sct,final (top-t25 routed database with the marker stage: 7 marker nets routed again on their own guides; 10 router markers left with the short of net53 at tile 14 and the Rect_Only markers of clknet_clk_trunk_3; slacks from the final stage on its extraction; stage taken out of the chain; not signed off),-56.9,-321.0,-31.5,0,10,,top_t24.rst
top-t27a,b843376,hoya_sct,global route (later-window start search and edge strips and split trim groups and the routed rule at minimum width on M6; stopped in its global route stage at 638.2 ps insertion and 121.9 ps skew before repair),-74.4,-2038.0,-72.1,,,,top_t27.rst
top-t27,babc1d2,hoya_sct,final (development build from top-t27a's clock tree with the routed rule at double width on M6; no overflow in its six routes and 464 delay cells; 42 router markers of which 27 against the strips; flow extraction: setup -81.7 ps SS and hold -27.0 ps FF and 109.6 ps skew over all flip-flops at SS; sign-off cut off when the build machine was replaced),-81.7,-563.8,-27.0,0,42,,top_t27.rst
rel-4,ad32058,hoya_sct,sign-off (release run from an empty build folder; tile at babc1d2 SIGNOFF PASS; top 951 delay cells and 59 router markers; flat clock 670.6 ps and 198.4 ps skew at SS from two SRAM clock buffers on the array region's level-0 net; sign-off: lvs traces every net and fails only on a stale pending row; slack and clocks and electrical and ir and drc open; routing open with 25 markers; record fails on moved figures; SIGNOFF FAIL with 23 passed),-30.3,,-39.8,0,59,,top_rel4.rst
rel-5,1a1ac52,hoya_sct,sign-off (release run from an empty build folder; tile at 2aef480 SIGNOFF PASS; top with the finder's far jump and slot moves and the SRAM clock chains; 484 delay cells and 61 router markers; flat clock 613.8 ps and 137.6 ps skew at SS; sign-off: lvs passes; faults failed on an Icarus compile of the finder engine mended at 1e48a88; slack and clocks and electrical and ir and drc and routing open; SIGNOFF FAIL with 23 passed),-50.6,-385.2,-41.8,0,61,7926.1,top_rel5.rst
rel-6,ad2aecd,hoya_sct,sign-off (release run of the top with the finder's gallop; tile of 2aef480 laid out again and SIGNOFF PASS; 554 delay cells and 54 router markers; flat clock 588.2 ps and 117.5 ps skew at SS; sign-off: lvs and faults pass; slack and clocks and electrical and ir and drc and routing open; SIGNOFF OPEN with 24 passed),-74.2,-449.5,-28.1,0,54,8059.4,top_rel6.rst
top-j2,a470770,hoya_sct,global route (judgment of top-t28's placement without the strips; in the 3498 gcells that the strips cross 13316 M3 and 10553 M5 guides; 311 and 365 gcells with more guides than tracks west of the strips),,,,,,,top_t28.rst
top-j3,a470770,hoya_sct,global route (judgment of top-t28's placement with the strips; 6855 M3 and 6261 M5 guides in the same gcells; 51 and 50 gcells over those tracks),,,,,,,top_t28.rst
tile-m1,a470770,sct_tile,detailed route (routed tile of top-t28's build; 120 nets around two made-up markers routed again with every other wire kept; 547 180 177 0 markers by round in 3459 s at 4 threads),,,,,0,,top_t28.rst
top-t28,a470770,hoya_sct,detailed route (both levels from an empty build folder on a new build machine; tile to GDS; top global route stage with the strips: no overflow and 89 delay cells; detailed route not ended when recorded (113 markers after 14 of 30 rounds; rel-6 126); marker stage and sign-off not run),1.7,0.0,-11.2,0,,,top_t28.rst
top-t29,62a24a0,hoya_sct,detailed route (the finder's search of 210e00e and the flow of a470770 at 12 threads; placement setup +19.5 ps; global route stage: no overflow and 472 delay cells; clock 648.2 ps and skew 146.0 ps at SS; detailed route stopped in its first round at 13679 violations),5.4,0.0,-29.9,0,,,top_t29.rst
top-t30,35d556a,hoya_sct,detailed route (both levels from an empty build folder on a new build machine; the engines' own window reads and the flow of a470770 at 12 threads; tile SIGNOFF PASS; placement setup +15.3 ps; global route stage: no overflow and 195 delay cells; clock 587.7 ps and skew 85.5 ps at SS; detailed route 51 markers: 36 in a tile; marker stage stopped in its first pass; no GDS and no LVS),-17.4,-17.4,-9.6,0,51,,top_t30.rst
