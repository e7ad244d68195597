run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
slice_synth_1,dir_slice,synthesis,,,,,,5943,46231,,slice_synth_first.rst
top_synth_1,sifaka_dir,synthesis (slice black box),,,,,,3600,19169,,slice_synth_first.rst
slice_gp_1,dir_slice,global placement,-493.4,-937794.9,,0.10,,6694.7,49102,56.37,slice_place_first.rst
slice_place_1,dir_slice,detail placement,-202.6,-598427.6,13.4,,,6904.2,50121,57.02,slice_place_first.rst
slice_synth_2,dir_slice,synthesis,,,,,,,43724,,slice_place_first.rst
slice_gp_2,dir_slice,global placement,-408.6,-1309840.0,,0.10,,6615.2,46813,55.71,slice_place_first.rst
slice_place_2,dir_slice,detail placement,-162.8,-582953.9,,,,6758.6,47585,56.15,slice_place_first.rst
slice_synth_3,dir_slice,synthesis,,,,,,,44558,,slice_place_first.rst
slice_gp_3,dir_slice,global placement,-418.3,-1068863.3,,0.10,,6609.1,47118,55.69,slice_place_first.rst
slice_place_3,dir_slice,detail placement,-202.2,-686968.8,11.2,,,6749.2,47880,56.12,slice_place_first.rst
slice_synth_4,dir_slice,synthesis,,,,,,,51201,,slice_place_first.rst
slice_gp_4,dir_slice,global placement,-113.5,-53396.2,,0.10,,7259.5,51834,54.98,slice_place_first.rst
slice_place_4,dir_slice,detail placement,0.9,0.0,15.0,,,7399.7,52728,55.40,slice_place_first.rst
top_synth_2,sifaka_dir,synthesis (slice black box),,,,,,3600,19169,,top_place_first.rst
top_place_scratch,sifaka_dir,detail placement (views of slice_place_1),-625.9,-61173.8,11.4,,,4406.5,30336,,top_place_first.rst
top_gp_1,sifaka_dir,global placement (views of slice_place_4),-789.4,-83346.1,,0.10,,4178.8,29305,,top_place_first.rst
top_place_1,sifaka_dir,detail placement (views of slice_place_4),-293.7,-27932.7,10.6,,,4321.1,30276,,top_place_first.rst
slice_gp_5,dir_slice,global placement (RTL 2e3fdf7),-120.8,-33578.9,,,,7578.1,53278,55.31,slice_place_retimed.rst
slice_place_5,dir_slice,detail placement (RTL 2e3fdf7),0.4,0.0,12.5,,,7762.7,54623,55.85,slice_place_retimed.rst
slice_cts_1,dir_slice,clock tree before repair (repair stopped),-219.5,-94875.3,-56.9,,,7628.0,52742,56.00,slice_route_first.rst
slice_cts_2,dir_slice,clock tree and repair,-102.7,-34881.3,14.7,,,8043.4,58394,57.23,slice_route_first.rst
slice_grt_probe,dir_slice,global route (5 iterations),,,,22862,,,,,slice_route_first.rst
top_synth_3,sifaka_dir,synthesis (slice black box),,,,,,3646,20637,,top_place_second.rst
top_gp_2,sifaka_dir,global placement (views of slice_place_4),-734.1,-485282.2,,,,5069.6,32620,,top_place_second.rst
top_place_2,sifaka_dir,detail placement (views of slice_place_4),-253.8,-508.9,24.3,,,5425.9,34995,,top_place_second.rst
slice_grt_1,dir_slice,global route before repair (10 iterations),-127.6,-128576.4,-1.9,22371,,8043.4,58394,57.23,slice_route_first.rst
slice_gp_6,dir_slice,global placement (RTL 85c0110),-171.8,-12808.4,,,,7740.7,54421,55.41,slice_place_retimed.rst
slice_place_6,dir_slice,detail placement (RTL 85c0110),-5.5,-8.3,,,,7827.4,55080,55.66,slice_place_retimed.rst
slice_synth_5,dir_slice,synthesis (RTL 6c01c86),,,,,,18588,60949,,slice_route_second.rst
slice_gp_7,dir_slice,global placement (RTL 6c01c86),-217.5,-235074.3,,,,8411.6,61343,55.00,slice_route_second.rst
slice_place_7,dir_slice,detail placement (RTL 6c01c86),-0.5,-0.5,,,,8599.7,62715,55.53,slice_route_second.rst
slice_cts_3,dir_slice,clock tree and repair (RTL 6c01c86),-31.9,-8720.6,14.5,,,9372.2,69401,57.69,slice_route_second.rst
slice_grt_2,dir_slice,global route before repair (route stage stopped in the reroute after repair),-117.9,-95276.9,-62.7,1440,,9372.2,69401,57.69,slice_route_second.rst
slice_grt_3,dir_slice,global-route stage stopped in hold repair,,,,1440,,,,,slice_route_second.rst
slice_grt_4,dir_slice,global route and setup repair (hold left to the ECO stage),-60.0,-57105.1,-62.7,1440,,9379.4,69438,57.71,slice_route_second.rst
top_segments_1,sifaka_dir,bus segments on the global route with propagated clocks (slice placement abstract),-51.8,-364.9,,,,,,,bus_segments_routed.rst
top_place_3,sifaka_dir,detail placement (abstract of the 14 um channel slice),-233.0,-536.1,,,,5899.7,37502,,top_route_first.rst
top_cts_1,sifaka_dir,clock tree before repair (stock tree; stopped),-451.7,-123056.6,-231.3,,,5992.5,31825,,top_route_first.rst
top_cts_2,sifaka_dir,clock tree and repair (groups balanced),-209.8,-1509.6,9.7,,,6698.6,41160,,top_route_first.rst
top_grt_1,sifaka_dir,global route before repair,-107.1,-5398.5,-54.0,0,,6698.6,41160,,top_route_first.rst
top_grt_2,sifaka_dir,global route after repair,-39.5,-275.2,9.3,0,,6805.9,42347,,top_route_first.rst
top_drt_1,sifaka_dir,detailed route (stopped after three passes to free the cores for the slice),,,,,2580,6805.9,42347,,top_route_first.rst
slice_drt_1,dir_slice,detailed route (22 to 24 from pass 25 to 49 of 64; stage unfinished),,,,,22,9379.4,69438,57.71,slice_route_second.rst
top_drt_2,sifaka_dir,detailed route trial on the global route of top_grt_2 (eight passes; scratch),,,,,3,,,,top_route_second.rst
slice_drt_2,dir_slice,detailed route (30 passes) on the global route of slice_grt_4,-106.4,-91465.6,-31.2,,22,9379.4,69438,57.71,slice_route_third.rst
slice_eco_1,dir_slice,ECO stage (repair timed changed nets without wires; 5146 nets rerouted),-240.5,-111689.7,1.6,,11,9472.7,70295,57.97,slice_route_third.rst
top_gp_3,sifaka_dir,global placement (route-stage views of slice_drt_2),-574.9,,,,,5019.1,32093,,top_route_third.rst
top_place_4,sifaka_dir,detail placement (route-stage views of slice_drt_2),-235.3,-732.8,,,,5896.9,37475,,top_route_third.rst
top_cts_3,sifaka_dir,clock tree and repair (trunk balanced to a slice insertion of 241.9 ps),-211.3,-1450.5,2.7,,,6718.4,41375,,top_route_third.rst
top_grt_3,sifaka_dir,global route after repair (core reset to clock-gate enables),-44.4,-275.6,9.7,0,,6771.6,41835,,top_route_third.rst
top_drt_3,sifaka_dir,detailed route (slices 204.6 ps early on the extraction),-258.0,-3821.0,-138.0,,0,6771.6,41835,,top_route_third.rst
top_eco_1,sifaka_dir,ECO stage (trunk balanced again on the extraction; 1338 nets rerouted),-264.0,-5535.5,-5.1,,0,6824.0,42532,,top_route_third.rst
slice_eco_trial_1,dir_slice,scratch reroute of the ECO stage's six violation nets with 1 um M5 keep-outs at the macros' pin edges (stopped after three passes),,,,,36,,,,slice_route_third.rst
slice_synth_6,dir_slice,synthesis (RTL 673a7a0),,,,,,17691,52507,,slice_route_fourth.rst
slice_gp_8,dir_slice,global placement (RTL 673a7a0),-250.7,-232019.8,,,,7555.0,54546,55.47,slice_route_fourth.rst
slice_place_8,dir_slice,detail placement (RTL 673a7a0),-13.4,-25.0,,,,7707.7,55677,55.92,slice_route_fourth.rst
slice_cts_4,dir_slice,clock tree and repair (hold repair short of its margin),-46.1,-14474.4,-24.7,,,8389.0,61578,57.93,slice_route_fourth.rst
slice_grt_5,dir_slice,global route before repair,-223.3,-221412.0,-66.9,2096,,8389.0,61578,57.93,slice_route_fourth.rst
slice_grt_6,dir_slice,global route after setup repair,-128.0,-93443.3,-66.9,2096,,8415.0,61701,58.01,slice_route_fourth.rst
slice_drt_3,dir_slice,detailed route (stopped in pass 13 at 372 violations; no database),,,,,372,8415.0,61701,58.01,slice_route_fourth.rst
slice_strip_grt,dir_slice,scratch global route with the M5 keep-out cut to a strip at each macro's pin edge (stopped; same overflow),,,,2096,,,,,slice_route_fourth.rst
top_synth_4,sifaka_dir,synthesis (slice black box),,,,,,3631,20519,,top_route_fourth.rst
top_gp_4,sifaka_dir,global placement (clock-tree views of slice_cts_4),-489.3,-201702.2,,,,4961.1,31333,,top_route_fourth.rst
top_place_5,sifaka_dir,detail placement (clock-tree views of slice_cts_4),-221.0,-433.0,,,,5782.9,35968,,top_route_fourth.rst
top_cts_4,sifaka_dir,clock tree and repair (trunk balanced to a slice insertion of 272.1 ps from the clock-tree views),-189.4,-447.5,8.6,,,6547.7,39330,,top_route_fourth.rst
top_cts_cluster,sifaka_dir,scratch clock tree with sink clusters of 40 um and 20 sinks (clock slew 307.9 ps at SS; hold repair stopped at -122.4 ps; not taken),-189.5,-37729.7,-122.4,,,6461.1,36275,,top_route_fourth.rst
top_grt_4,sifaka_dir,global route after repair,-19.8,-29.9,9.2,0,,6619.8,40078,,top_route_fourth.rst
top_drt_4,sifaka_dir,detailed route,-82.7,-5197.5,-36.3,,0,6619.8,40078,,top_route_fourth.rst
slice_drt_4,dir_slice,detailed route (5 passes) on the global route of slice_grt_6,-172.5,-139072.5,-35.6,,745,8415.0,61701,58.01,slice_route_fourth.rst
slice_eco_2,dir_slice,ECO stage (sizing repair saw -49.1 ps; stopped in its second detailed route after DRT-1231; no database),,,,,,,,,slice_route_fourth.rst
top_eco_1b,sifaka_dir,ECO stage on the clock tree views (detailed route stopped with DRT-1231 in pass 2; then the retry stopped on the escaped cell name; no database),-82.7,,-15.0,,495,,,,top_route_fourth.rst
top_eco_2,sifaka_dir,ECO stage on the slice route-stage views (2 trunk delay buffers; detailed route stopped once with DRT-1231 and started again),-57.3,-309.9,-21.1,,396,6675.2,40815,,top_route_fourth.rst
slice_x_grt,dir_slice,global route (trial: no M5 straps in the macro channels),-85.3,-55394.7,-15.3,1318,,8416.5,61709,58.01,slice_channel_straps.rst
slice_x_drt,dir_slice,detailed route (trial: no M5 straps in the macro channels; 5 passes),-108.2,-89638.0,-15.2,,704,8416.5,61709,58.01,slice_channel_straps.rst
slice_eco_3,dir_slice,ECO stage (sizing and Vt swaps kept in place; 352 hold buffers; 12 passes after one DRT-1231 restart),-212.8,-12667.8,-9.5,,434,8467.9,62064,58.17,slice_eco_third.rst
top_place_6,sifaka_dir,detailed placement (test_mode port buffer),-188.7,-376.3,,,,5348.3,34686,90.08,top_route_fifth.rst
top_cts_5a,sifaka_dir,clock tree (every tree net over 60 um split; stopped after it),-173.4,-1920.3,-152.4,,,6101.1,35683,,top_route_fifth.rst
top_cts_5,sifaka_dir,clock tree (leaf nets over 60 um split),-173.4,-1143.6,9.4,,,6015.5,34890,,top_route_fifth.rst
top_grt_5,sifaka_dir,global route,-16.9,-23.3,8.1,0,,6074.2,35428,,top_route_fifth.rst
top_drt_5,sifaka_dir,detailed route,-60.8,-2447.0,-28.7,,1,6074.2,35428,,top_route_fifth.rst
top_eco_3,sifaka_dir,ECO stage (Vt swaps kept; second M8 pairs; one DRT-1231 restart; 30 passes),-37.4,-563.2,-29.4,,249,6123.9,35928,,top_route_fifth.rst
slice_eco_3a,dir_slice,ECO stage (every touched cell's nets rerouted: 4650 nets; stopped in pass 1 at 34442 violations after pass 0; no database),,,,,34442,,,,slice_eco_third.rst
top_eco_3a,sifaka_dir,ECO stage (killed by the kernel in pass 0 when three runs shared the memory; no database),,,,,,,,,top_route_fifth.rst
slice_drt_5a,dir_slice,"detailed route on a first macro phase (west macros 29 nm from the first outside M3 track, east 15 nm; global route overflow 2024; stopped in pass 8 at 362 violations; 444 after pass 5)",,,,,362,,,,slice_macro_phase.rst
slice_place_9,dir_slice,detail placement (every macro 29 nm from the first outside M3 track),-39.5,-72.5,,,,7739.4,55961,56.01,slice_macro_phase.rst
slice_cts_5,dir_slice,clock tree and repair,-66.5,-30752.9,-18.0,,,8450.7,62250,58.11,slice_macro_phase.rst
slice_grt_7,dir_slice,global route after setup repair,-126.7,-74886.0,-25.2,1986,,8475.7,62368,58.19,slice_macro_phase.rst
slice_drt_5,dir_slice,detailed route (30 passes; 606 after pass 5),-155.9,-97587.9,-24.6,,43,8475.7,62368,58.19,slice_macro_phase.rst
slice_eco_4,dir_slice,ECO stage (12 passes; hold repair at the ack_data inputs blocked by 28 ps of setup slack),-160.1,-45151.6,-24.4,,35,8513.4,62593,58.30,slice_macro_phase.rst
top_grt_6a,sifaka_dir,"global route with the 235 west pins fixed at four M6 tracks (M6 462, M7 28; stopped)",,,,490,,,,,top_route_sixth.rst
top_eco_4a,sifaka_dir,"ECO stage of a sixth route run by hand without the cell list (159 HB1xp67 wire buffers; not taken)",-70.8,-629.2,-2.4,,0,6210.3,36835,,top_route_sixth.rst
top_place_7,sifaka_dir,detail placement (new grid; west pins fixed and spread),-204.7,-399.5,,,,5661.9,35947,90.18,top_route_sixth.rst
top_cts_6,sifaka_dir,"clock tree (leaf groups; HB delay cells for hold: 5,180 buffers)",-178.5,-1548.1,0.8,,,6351.4,36085,,top_route_sixth.rst
top_grt_6,sifaka_dir,global route (resistance-aware),-46.6,-377.8,-10.8,0,,6438.8,36646,,top_route_sixth.rst
top_drt_6,sifaka_dir,detailed route,-53.5,-3709.3,-20.9,,0,6438.8,36646,,top_route_sixth.rst
top_eco_4,sifaka_dir,"ECO stage on the slice's final views (port nets kept; 7 hold buffers)",-118.9,-325.3,-11.7,,0,6450.9,36766,,top_route_sixth.rst
slice_place_10,dir_slice,detail placement (clean rebuild by make signoff; same figures as slice_place_9),-39.5,-72.5,,,,7739.4,55961,56.01,signoff_fifth.rst
slice_cts_6,dir_slice,clock tree and repair (same figures as slice_cts_5),-66.5,-30752.9,-18.0,,,8450.7,62250,58.11,signoff_fifth.rst
slice_grt_8,dir_slice,global route after setup repair (same figures as slice_grt_7),-126.7,-74886.0,-25.2,1986,,8475.7,62368,58.19,signoff_fifth.rst
slice_drt_6,dir_slice,detailed route (30 passes; same figures as slice_drt_5),-155.9,-97587.9,-24.6,,43,8475.7,62368,58.19,signoff_fifth.rst
top_place_8,sifaka_dir,"detail placement (APB and test pins in the lower channels' west halves, port buffers and two repeaters a pin)",-205.4,-400.9,,,,5669.5,36302,90.19,signoff_fifth.rst
top_cts_7,sifaka_dir,clock tree (152 hold buffers),-178.1,-1921.9,-25.7,,,6337.0,36417,,signoff_fifth.rst
top_grt_7a,sifaka_dir,global route (pdngen's M6 fills over whole via stacks),-0.2,-0.2,-18.2,0,,6355.9,36591,,signoff_fifth.rst
top_drt_7a,sifaka_dir,"detailed route (pdngen's 7,040 M6 fills of 1.974 um over whole via stacks; figures only, run again from the power stage)",-125.2,-9959.3,-37.3,,0,6355.9,36591,,signoff_fifth.rst
top_grt_7,sifaka_dir,"global route (one M6 fill a split sub-stack; placement and tree as top_place_8 and top_cts_7)",0.1,0.0,-18.2,0,,6356.4,36599,,signoff_fifth.rst
top_drt_7,sifaka_dir,"detailed route (21,120 M6 fills of at most 534 nm, none over 640)",-90.8,-7096.2,-42.0,,0,6356.4,36599,,signoff_fifth.rst
slice_eco_5,dir_slice,"ECO stage (12 passes; nine clock leaf buffer steps for clock slew; no input delay cells)",-163.0,-44071.3,-24.5,,35,8507.4,62501,58.28,signoff_fifth.rst
top_eco_5,sifaka_dir,"ECO stage on the slice final views (155 hold delay cells moved beside their loads; port nets kept)",-35.5,-464.1,-32.5,,0,6374.6,36774,,signoff_fifth.rst
slice_synth_7,dir_slice,synthesis (RTL 5c35bf8: the forwarding table's late data copy),,,,,,17638,52947,,signoff_sixth.rst
slice_place_11a,dir_slice,"detail placement on a die 178.464 um high from the new netlist's area (stopped at global route; not used)",-13.6,-25.4,,,,7733.9,56634,56.17,signoff_sixth.rst
slice_place_11,dir_slice,detail placement (frozen die height 178.992 um),-9.2,-43.6,,,,7707.6,56405,55.92,signoff_sixth.rst
slice_cts_7,dir_slice,clock tree and repair (8607 hold buffers),-44.8,-7949.3,-20.3,,,8527.9,64323,58.34,signoff_sixth.rst
slice_grt_9,dir_slice,global route after setup repair,-81.4,-26219.4,-16.5,1948,,8538.9,64383,58.38,signoff_sixth.rst
top_place_9,sifaka_dir,"detail placement (clock-tree views of slice_cts_7; BUFx12f mouth repeaters for west inputs of more than four loads)",-213.9,-428.9,,,,5601.8,35902,,signoff_sixth.rst
top_cts_8,sifaka_dir,"clock tree and repair (slice insertion 230.2 ps at SS; 97 hold buffers; req_data hold -107.0 ps left behind -115.7 ps of setup at the estimate)",-171.7,-1751.2,-107.0,,,6203.6,35316,,signoff_sixth.rst
top_grt_8,sifaka_dir,global route after repair,-41.9,-271.9,0.5,0,,6233.6,35570,,signoff_sixth.rst
slice_drt_7,dir_slice,"detailed route (30 passes in 48 minutes; M4 shorts over pair 3's east macro and at pair 0 and 1's feet)",-97.1,-41647.1,-9.9,,35,8538.9,64383,58.38,signoff_sixth.rst
top_drt_8,sifaka_dir,detailed route,-76.5,-12086.6,-77.7,,0,6233.6,35570,,signoff_sixth.rst
slice_eco_6,dir_slice,"ECO stage (15 clock leaf buffer steps, 108 hold buffers, 670 Vt swaps; 768 nets rerouted, 12 passes)",-102.4,-14361.4,-9.6,,48,8558.3,64491,58.43,signoff_sixth.rst
top_eco_6,sifaka_dir,"ECO stage on the slice final views (191 hold buffers; 944 hold delay cells moved beside their loads; 2048 nets rerouted, one DRT-1231 restart; 460 violations left after 30 passes, in the spine's north and south ends)",-46.1,-1043.9,-82.3,,460,6334.0,36551,,signoff_sixth.rst
slice_synth_8,dir_slice,"synthesis, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_synth_7)",,,,,,17638,52947,,signoff_seventh.rst
slice_place_12,dir_slice,"detail placement, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_place_11)",-9.2,-43.6,,,,7707.6,56405,55.92,signoff_seventh.rst
slice_cts_8,dir_slice,"clock tree and repair, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_cts_7)",-44.8,-7949.3,-20.3,,,8527.9,64323,58.34,signoff_seventh.rst
slice_grt_10,dir_slice,"global route after setup repair, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_grt_9)",-81.4,-26219.4,-16.5,1948,,8538.9,64383,58.38,signoff_seventh.rst
slice_drt_8,dir_slice,"detailed route, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_drt_7)",-97.1,-41647.1,-9.9,,35,8538.9,64383,58.38,signoff_seventh.rst
slice_eco_7,dir_slice,"ECO stage, rebuilt from an empty build folder at 9fff7d0 (every report as in slice_eco_6)",-102.4,-14361.4,-9.6,,48,8558.3,64491,58.43,signoff_seventh.rst
top_place_10,sifaka_dir,"detail placement, rebuilt from an empty build folder at 9fff7d0 (every report as in top_place_9)",-213.9,-428.9,,,,5601.8,35902,,signoff_seventh.rst
top_cts_9,sifaka_dir,"clock tree and repair, rebuilt from an empty build folder at 9fff7d0 (every report as in top_cts_8)",-171.7,-1751.2,-107.0,,,6203.6,35316,,signoff_seventh.rst
top_grt_9,sifaka_dir,"global route after repair, rebuilt from an empty build folder at 9fff7d0 (every report as in top_grt_8)",-41.9,-271.9,0.5,0,,6233.6,35570,,signoff_seventh.rst
top_drt_9,sifaka_dir,"detailed route, rebuilt from an empty build folder at 9fff7d0 (every report as in top_drt_8)",-76.5,-12086.6,-77.7,,0,6233.6,35570,,signoff_seventh.rst
slice_cts_exp1,dir_slice,"clock tree with -no_insertion_delay and the top's group balance, on slice_place_11 (registers 251.8 to 371.8 ps at SS, port registers over 87.6 ps; figures of the tree before repair, where it was stopped)",-104.1,-37146.8,-62.5,,,7906.4,55782,56.51,slice_cts_exp1/README.rst
top_cts_exp1,sifaka_dir,"clock tree with far gate leaves moved and a two-corner group balance, on top_place_9 (runs/top_cts_exp1)",-171.7,-1691.1,-6.8,,,6210.4,35387,,top_cts_exp1/README.rst
top_grt_exp1,sifaka_dir,global route after repair on top_cts_exp1,-40.3,-86.3,-4.0,0,,6244.4,35683,,top_cts_exp1/README.rst
top_drt_exp1,sifaka_dir,detailed route on top_grt_exp1 (port registers -28.8 to +21.9 ps at FF and -55.1 to +13.2 ps at SS),-73.6,-9773.0,-23.8,,0,6244.4,35683,,top_cts_exp1/README.rst
top_eco_7,sifaka_dir,"ECO stage on the slice final views, rebuilt from an empty build folder at 9fff7d0 after one stop by the out-of-memory killer (every report as in top_eco_6)",-46.1,-1043.9,-82.3,,460,6334.0,36551,,signoff_seventh.rst
top_cts_exp2,sifaka_dir,"clock tree with gate drivers moved off repeated wires and a two-corner group balance, flow of this record, on top_place_10 (runs/top_clock_ports)",-171.7,-1691.1,-6.8,,,6210.4,35387,,top_clock_ports/README.rst
top_grt_exp2,sifaka_dir,global route after repair on top_cts_exp2,-40.3,-86.3,-4.0,,,6244.4,35683,,top_clock_ports/README.rst
top_drt_exp2,sifaka_dir,detailed route on top_grt_exp2 (port registers -28.8 to +21.9 ps at FF),-73.6,-9773.0,-23.8,,0,6244.4,35683,,top_clock_ports/README.rst
top_eco_exp2,sifaka_dir,"ECO stage with the two-corner trunk balance and early port registers on the slice final views of slice_eco_7 (port registers -24.5 to +13.0 ps at SS and -15.1 to +21.7 ps at FF), no sign-off",-73.0,-547.4,-23.1,,277,6271.2,35951,,top_clock_ports/README.rst
slice_grt_fix1,dir_slice,"global route after setup repair on slice_cts_8 with M3 15% and M5 0% held back (4 threads; no overflow, no band marker)",-55.6,-21521.7,-32.7,0,,8529.1,64333,58.35,slice_route_fix/README.rst
slice_drt_fix1,dir_slice,"detailed route on slice_grt_fix1 (30 passes in 48 minutes at 4 threads; one M2 spacing at pair 1's east macro left from pass 7)",-92.6,-41081.9,-28.3,,1,8529.1,64333,58.35,slice_route_fix/README.rst
slice_full1_cts,dir_slice,"clock tree with the gates' leaves on the register tree and an 8 ps hold margin, on slice_place_12, six threads (runs/slice_cts_gates)",-28.1,-1798.9,-17.0,,,8195.2,59782,57.36,slice_cts_gates/README.rst
slice_full1_grt,dir_slice,global route with resistance-aware layers and the old reserves on slice_full1_cts,-47.0,-9760.4,-22.4,1971,,8206.4,59847,57.39,slice_cts_gates/README.rst
slice_full1_drt,dir_slice,detailed route on slice_full1_grt,-83.7,-30611.7,-15.9,,39,8206.4,59847,57.39,slice_cts_gates/README.rst
slice_full1_eco,dir_slice,ECO stage on slice_full1_drt with the seventh pass's port budgets,-70.6,-11087.7,-12.9,,1462,8284.9,60814,57.62,slice_cts_gates/README.rst
slice_full2_grt,dir_slice,"global route with resistance-aware layers and the M3 15%, M5 0% reserves on slice_full1_cts",-28.5,-1506.2,-34.7,0,,8195.7,59786,57.36,slice_cts_gates/README.rst
slice_full2_drt,dir_slice,detailed route on slice_full2_grt,-57.6,-9100.0,-51.2,,1,8195.7,59786,57.36,slice_cts_gates/README.rst
slice_full2_eco,dir_slice,ECO stage on slice_full2_drt with the negative port minima of runs/slice_port_budgets (worst path req_data[27] into u_input.input_q[27]),-132.6,-11758.5,-39.7,,0,8310.5,61320,57.70,slice_cts_gates/README.rst
slice_gp_repair,dir_slice,global placement (RTL a883354),-219.2,-182808.4,,,,7877.4,58146,56.42,slice_repair_area.rst
repair2_cts,dir_slice,clock tree (RTL 4de1bb2; 4 threads),-25.6,-1137.8,-27.6,,,8180.9,58866,57.32,slice_repair_area.rst
repair2_grt,dir_slice,global route (RTL 4de1bb2; 4 threads),-81.7,-53377.2,-65.6,793,,8205.7,59001,57.39,slice_repair_area.rst
slice_synth_9,dir_slice,synthesis (RTL a883354; clean run),,,,,,6705.6,54936,,signoff_eighth.rst
slice_gp_9,dir_slice,global placement (RTL a883354; clean run),-219.2,-182808.4,,,,7877.4,58146,56.42,signoff_eighth.rst
slice_place_13,dir_slice,detailed placement (RTL a883354; clean run),-1.5,-2.9,,,,8050.7,59443,56.93,signoff_eighth.rst
slice_cts_9,dir_slice,clock tree (RTL a883354; clean run),-36.4,-8168.9,-30.7,,,8559.4,63025,58.44,signoff_eighth.rst
slice_grt_11,dir_slice,global route (RTL a883354; clean run),-91.7,-63781.2,-19.1,12,,8565.7,63058,58.45,signoff_eighth.rst
slice_drt_9,dir_slice,detailed route (RTL a883354; clean run),-124.5,-135501.0,-10.5,,1,8565.7,63058,58.45,signoff_eighth.rst
slice_eco_8,dir_slice,ECO stage (RTL a883354; clean run; resumed once after the OOM killer stopped it),-96.8,-27805.5,-10.3,,1954,8664.4,64050,58.75,signoff_eighth.rst
top_place_11,sifaka_dir,detailed placement (a883354; clean run),-202.9,-395.8,,,,5665.9,36328,,signoff_eighth.rst
top_cts_10,sifaka_dir,clock tree (a883354; clean run),-178.2,-1313.5,-26.5,,,6295.2,36076,,signoff_eighth.rst
top_grt_10,sifaka_dir,global route (a883354; clean run),-41.0,-84.8,-6.5,0,,6317.1,36277,,signoff_eighth.rst
top_drt_10,sifaka_dir,detailed route (a883354; clean run),-59.3,-769.9,-19.7,,0,6317.1,36277,,signoff_eighth.rst
top_eco_8,sifaka_dir,ECO stage (a883354; clean run; slice final views of slice_eco_8),-68.4,-182.4,-17.9,,0,6351.7,36687,,signoff_eighth.rst
top_spine_place,sifaka_dir,"detailed placement (spine RTL of d2e1fab to 73034d6, flow of be7afd5; copy of the slice clock-tree views at 662bf7e)",-0.04,-0.04,,,,5711.2,36455,,top_spine_place/README.rst
top_spine_cts,sifaka_dir,"clock tree on top_spine_place (flow of be7afd5)",-4.9,-7.5,-69.5,,,6367.4,36444,,top_spine_place/README.rst
top_spine_grt,sifaka_dir,"global route on top_spine_cts (flow of be7afd5)",-2.2,-7.2,-16.7,0,,6385.4,36615,,top_spine_place/README.rst
slice_place_14,dir_slice,"detailed placement (ninth pass, 662bf7e, density 0.60)",-2.0,-3.4,,,,7657.5,55361,55.77,slice_congestion_density.rst
slice_cts_10,dir_slice,"clock tree (ninth pass, 662bf7e, density 0.60)",-25.6,-1137.8,-27.6,,,8180.9,58866,57.32,slice_congestion_density.rst
slice_grt_12,dir_slice,"global route (ninth pass, 662bf7e, density 0.60)",-81.7,-53377.2,-65.6,793,,8205.7,59001,57.39,slice_congestion_density.rst
slice_drt_10,dir_slice,"detailed route stopped after 10 of 30 passes (ninth pass, 662bf7e, density 0.60)",,,,,6190,,,,slice_congestion_density.rst
slice_place_15,dir_slice,"detailed placement (ninth pass, 9d2c630, density 0.57)",-2.8,-6.2,,,,7793.3,56362,56.17,slice_congestion_density.rst
slice_cts_11,dir_slice,"clock tree (ninth pass, 9d2c630, density 0.57)",-48.5,-12514.8,-30.6,,,8300.2,59827,57.67,slice_congestion_density.rst
slice_grt_13,dir_slice,"global route (ninth pass, 9d2c630, density 0.57)",-95.3,-132326.7,-28.9,51,,8331.4,59982,57.76,slice_congestion_density.rst
top_grt_11,sifaka_dir,"global route (ninth pass, 75f55c6; slice clock-tree views of slice_cts_10)",-2.2,-7.2,-16.7,0,,6385.4,36615,,top_spine_place/README.rst
top_drt_11,sifaka_dir,"detailed route (ninth pass, 75f55c6; slice clock-tree views of slice_cts_10)",-79.7,-10064.0,-24.6,,0,,,,top_spine_place/README.rst
slice_drt_11,dir_slice,"detailed route, 30 passes (ninth pass, 9d2c630, density 0.57)",-134.1,-190079.1,-26.9,,76,8331.4,59982,57.76,signoff_ninth.rst
slice_eco_9,dir_slice,"ECO stage stopped after 3 of 12 router passes at 41,151 violations (ninth pass, 9d2c630); sizing reached -31.0 ps on its own estimate",-31.0,-1355.8,,,41151,,,,signoff_ninth.rst
slice_select_indexed,dir_slice,"synthesis and floorplan of the table's repair as an eleventh entry of an indexed select (662bf7e with one RTL change, not kept); floorplan stops at 7929.9 um2",,,,,,7929.9,,,slice_congestion_density.rst
slice_place_16,dir_slice,"detailed placement (tenth pass, aeeef12, density 0.57)",-0.8,-0.8,,,,7805.8,56490,56.21,signoff_tenth.rst
slice_cts_12,dir_slice,"clock tree (tenth pass, aeeef12)",-34.3,-4712.4,-28.2,,,8318.7,60043,57.72,signoff_tenth.rst
slice_grt_14,dir_slice,"global route (tenth pass, aeeef12)",-70.8,-46409.5,-21.9,36,,8338.4,60142,57.78,signoff_tenth.rst
slice_drt_12,dir_slice,"detailed route, 30 passes (tenth pass, aeeef12)",-125.6,-95426.9,-22.1,,9,8338.4,60142,57.78,signoff_tenth.rst
slice_eco_10,dir_slice,"ECO stage of aeeef12's flow, stopped after its router's first pass at 14,903 violations (4,450 nets rerouted); sizing reached -29.1 ps on its own estimate",,,,,14903,,,,signoff_tenth.rst
slice_eco_11,dir_slice,"ECO stage of f36c35c (Vt swaps only, hold margin 2 ps; tenth pass)",-99.3,-23577.9,-13.4,,9,8372.9,60606,57.88,signoff_tenth.rst
top_place_12,sifaka_dir,"placement (tenth pass, aeeef12; slice clock-tree views of slice_cts_12)",-18.3,-18.3,,,,5670.9,35926,,signoff_tenth.rst
top_cts_11,sifaka_dir,"clock tree (tenth pass, aeeef12)",-6.2,-27.5,-63.0,,,6262.2,35300,,signoff_tenth.rst
top_grt_12,sifaka_dir,"global route (tenth pass, aeeef12)",-1.8,-3.0,-11.2,0,,6281.4,35476,,signoff_tenth.rst
top_drt_12,sifaka_dir,"detailed route (tenth pass, aeeef12)",-46.3,-2954.6,-22.3,,0,6281.4,35476,,signoff_tenth.rst
top_eco_9,sifaka_dir,"ECO stage (tenth pass, f36c35c; slice final views of slice_eco_11)",-7.6,-39.2,-19.8,,0,6291.4,35575,,signoff_tenth.rst
slice_place_17,dir_slice,"detailed placement (eleventh pass, 5b9ded6, density 0.57; the tenth pass's figures)",-0.8,-0.8,,,,7805.8,56490,56.21,signoff_eleventh.rst
slice_cts_13,dir_slice,"clock tree (eleventh pass, 5b9ded6)",-34.3,-4712.4,-28.2,,,8318.7,60043,57.72,signoff_eleventh.rst
slice_grt_15,dir_slice,"global route (eleventh pass, 5b9ded6)",-70.8,-46409.5,-21.9,36,,8338.4,60142,57.78,signoff_eleventh.rst
slice_drt_13,dir_slice,"detailed route (eleventh pass, 5b9ded6)",-125.6,-95426.9,-22.1,,9,8338.4,60142,57.78,signoff_eleventh.rst
slice_eco_12,dir_slice,"ECO stage (eleventh pass, 5b9ded6)",-99.3,-23577.9,-13.4,,9,8372.9,60606,57.88,signoff_eleventh.rst
top_place_13,sifaka_dir,"placement (eleventh pass, 5b9ded6; slice clock-tree views of slice_cts_13)",0.3,0.0,,,,5692.4,36246,,signoff_eleventh.rst
top_cts_12,sifaka_dir,"clock tree (eleventh pass, 5b9ded6)",-14.2,-254.5,-53.1,,,6307.0,35836,,signoff_eleventh.rst
top_grt_13,sifaka_dir,"global route (eleventh pass, 5b9ded6)",-5.8,-15.1,-0.6,0,,6322.4,35976,,signoff_eleventh.rst
top_drt_13,sifaka_dir,"detailed route (eleventh pass, 5b9ded6)",-57.9,-3591.8,-31.8,,0,6322.4,35976,,signoff_eleventh.rst
top_eco_10,sifaka_dir,"ECO stage of 5b9ded6 (eleventh pass; slice final views of slice_eco_12); 2 slew pins over on its own extraction",-82.4,-596.9,-24.2,,0,6351.2,36317,,signoff_eleventh.rst
top_eco_11,sifaka_dir,"ECO stage of a992fbb (eleventh pass; drivers sized to a 256 ps slew bar, 107 sized); no slew pin over",-75.8,-509.1,-25.1,,0,6353.7,36316,,signoff_eleventh.rst
top_eco_trial_1,sifaka_dir,"ECO stage of 5b9ded6 on top_drt_13 with the slice's clock tree views (trial, eleventh pass): _19411_/Y 356.1 ps and _19489_/Y 325.2 ps on its own extraction",-82.5,-575.6,-24.2,,0,6351.8,36323,,signoff_eleventh.rst
top_eco_trial_2,sifaka_dir,"ECO stage with the slew sizing round on top_drt_13 with the slice's clock tree views (trial, eleventh pass): 109 drivers sized, no pin over the limit",-74.0,-504.9,-25.1,,0,6354.4,36322,,signoff_eleventh.rst
