run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
R01,2026-12-20,rdp_lane,synthesis,c6bff81,,,,,,2674,first_synthesis
R02,2026-12-20,rdp_lane,placement,c6bff81,27.1,0.0,-9.0,7,,6029,trial_placement
R03,2026-12-20,vostok_rdp,placement,c6bff81,-208,,,,,150707,trial_placement
R04,2026-12-20,rdp_lane,placement,3934e3d,43.9,0.0,-9.0,7,,6029,trial_placement
R05,2026-12-20,vostok_rdp,placement,3934e3d,-29.1,-260.0,-10.0,166,,150707,trial_placement
R06,2026-12-20,rdp_lane,placement,8d344c9,77.4,0.0,-8.2,0,,6140,trial_placement
R07,2026-12-20,vostok_rdp,placement,8d344c9,-148.0,-1183.4,-10.1,112,,150707,trial_placement
R08,2026-12-20,rdp_lane,clock tree,,-11.6,-22.7,6.4,,,6031,rdp_lane_clock_tree
R09,2026-12-20,rdp_lane,clock tree,,-21.0,-59.9,6.3,,,6031,rdp_lane_clock_tree
R10,2026-12-20,rdp_lane,clock tree,,-9.3,-14.2,6.4,,,6031,rdp_lane_clock_tree
R11,2026-12-20,rdp_lane,pin access,,,,,,,6031,rdp_lane_first_route
R12,2026-12-20,rdp_lane,global route,,12.3,0.0,6.2,0,,6031,rdp_lane_first_route
R13,2026-12-20,rdp_lane,global route,,17.0,0.0,6.2,0,,6031,rdp_lane_clock_tree
R14,2026-12-20,rdp_lane,global route,,36.4,0.0,6.1,0,,6031,rdp_lane_clock_tree
R15,2026-12-20,rdp_lane,GDS,,43.7,0.0,2.7,0,0,6031,rdp_lane_first_route
R16,2026-12-20,rdp_lane,GDS,,33.5,0.0,4.2,0,0,6031,rdp_lane_signoff
R17,2026-12-20,rdp_lane,GDS,,25.7,0.0,6.4,0,0,6140,rdp_lane_signoff
R18,2026-12-20,rdp_lane,GDS,,42.2,0.0,0.3,0,0,6140,rdp_lane_signoff
R19,2026-12-20,rdp_lane,GDS,5a18cf3,42.4,0.0,3.5,0,0,6140,rdp_lane_signoff
R20,2026-12-20,rdp_lane,GDS,171d9a7,26.9,0.0,5.3,0,0,6140,rdp_lane_signoff
R21,2026-12-20,rdp_lane,GDS,a5764e8,75.7,0.0,6.6,0,0,6140,rdp_lane_signoff
R22,2026-12-20,rdp_lane,GDS,57feb9c,68.7,0.0,5.5,0,0,6140,design_closure
R23,2026-12-20,rdp_lane,GDS,ab43510,60.9,0.0,8.4,0,0,6140,design_closure
R40,2026-12-20,vostok_rdp,GDS,,-8.5,-10.0,-2.4,not recorded,53,150690,vostok_rdp_clock_tree
R41,2026-12-20,vostok_rdp,GDS,,-106.0,-199.2,3.6,not recorded,0,150690,vostok_rdp_clock_tree
R42,2026-12-20,vostok_rdp,global route,,,,,146906,,152272,vostok_rdp_route
R43,2026-12-20,vostok_rdp,GDS,,43.4,0.0,4.1,235,0,152272,vostok_rdp_route
R44,2026-12-20,vostok_rdp,GDS,1212a55,50.3,0.0,1.1,971,0,152272,vostok_rdp_route
R45,2026-12-20,vostok_rdp,GDS,c711d3e,22.2,0.0,3.1,397,0,152272,vostok_rdp_route
R46,2026-12-20,vostok_rdp,GDS,e72ddfa,28.6,0.0,2.1,299,0,152272,vostok_rdp_signoff
R47,2026-12-20,vostok_rdp,GDS,,53.8,0.0,14.6,305,0,152272,design_closure
R48,2026-12-20,vostok_rdp,GDS,,-122.7,-2733.5,4.8,332,0,152272,design_closure
R49,2026-12-20,vostok_rdp,GDS,30e0ec6,49.4,0.0,9.7,230,0,152272,design_closure
R50,2026-12-20,vostok_rdp,GDS,,51.5,0.0,6.8,not recorded,0,152272,design_closure
R51,2026-12-20,vostok_rdp,GDS,3092fdd,63.8,0.0,12.7,269,0,152272,design_closure
R52,2026-12-20,vostok_rdp,GDS,ce41baf,72.2,0.0,16.6,278,0,152272,one_commit_closure
R53,2026-12-20,rdp_lane,GDS,af4c4b0,45.9,0.0,8.3,0,0,6140,one_commit_closure
R54,2026-12-20,vostok_rdp,GDS,01f07fa,53.0,0.0,13.4,286,0,152272,one_commit_closure
R55,2026-12-20,vostok_rdp,GDS,08227e8,38.6,0.0,19.7,318,0,152272,one_commit_closure
R56,2026-12-20,rdp_lane,sign-off,506176b,36.3,0.0,8.7,0,0,6140,one_commit_closure
R56,2026-12-20,vostok_rdp,sign-off,506176b,38.6,0.0,19.7,318,0,152272,one_commit_closure
R57,2026-12-20,rdp_lane,release,22aa400,36.3,0.0,8.7,0,0,6140,one_commit_closure
R57,2026-12-20,vostok_rdp,release,22aa400,38.6,0.0,19.7,318,0,152272,one_commit_closure
R58,2026-12-21,rdp_lane,GDS,7765fec,36.3,0.0,8.7,0,0,6140,cfg_reset_eco
R58,2026-12-21,vostok_rdp,GDS,7765fec,38.6,0.0,19.7,318,0,152272,cfg_reset_eco
R59,2026-12-21,vostok_rdp,ECO,,38.6,0.0,19.7,not recorded,0,152272,cfg_reset_eco
R60,2026-12-21,vostok_rdp,ECO,fb89610,38.6,0.0,19.7,not recorded,0,152272,cfg_reset_eco
R61,2026-12-21,rdp_lane,sign-off,7e2e713,36.3,0.0,8.7,0,0,6140,cfg_reset_eco
R61,2026-12-21,vostok_rdp,sign-off,ce557cf,38.6,0.0,19.7,318,0,152272,cfg_reset_eco
R62,2026-12-21,rdp_lane,release,5e6d698,36.3,0.0,8.7,0,0,6140,release_1_1
R62,2026-12-21,vostok_rdp,release,5e6d698,38.6,0.0,19.7,318,0,152272,release_1_1
R62,2026-12-21,vostok_rdp,ECO release,5e6d698,38.6,0.0,19.7,not recorded,0,152272,release_1_1
R63,2026-12-21,vostok_rdp,route,25fdd6a,-234.9,-1581.1,-0.3,not recorded,not recorded,102780,compact_top
R64,2026-12-21,vostok_rdp,route,4d1770c,15.4,0.0,4.3,not recorded,not recorded,102780,compact_top
R65,2026-12-21,vostok_rdp,route,07ed92c,86.8,0.0,2.2,165,not recorded,102780,compact_top
R66,2026-12-21,vostok_rdp,route,1528880,43.7,0.0,2.6,not recorded,not recorded,102780,compact_top
R67,2026-12-21,vostok_rdp,route,ce53176,40.0,0.0,3.2,not recorded,not recorded,102780,compact_top
R68,2026-12-21,vostok_rdp,route,43eb228,101.7,0.0,4.9,not recorded,not recorded,102780,compact_top
R69,2026-12-21,vostok_rdp,route,f34e2e0,53.6,0.0,3.7,11,not recorded,102780,compact_top
R70,2026-12-21,vostok_rdp,route,ab22799,42.3,0.0,2.8,48,0,102780,compact_top
R71,2026-12-21,vostok_rdp,sign-off,ab22799,32.6,0.0,-4.6,48,0,102780,compact_top
R72,2026-12-21,vostok_rdp,route,70ee9aa,49.1,0.0,2.7,not recorded,not recorded,102780,compact_top
R73,2026-12-21,vostok_rdp,sign-off slack,70ee9aa,32.3,0.0,1.8,not recorded,not recorded,102780,compact_top
R74,2026-12-21,rdp_lane,release,f85a782,41.7,0.0,8.6,0,0,6140,release_1_2_attempt
R74,2026-12-21,vostok_rdp,release,f85a782,32.3,0.0,1.8,not recorded,0,102780,release_1_2_attempt
R75,2026-12-21,vostok_rdp,sign-off record,f85a782,,,,,,102780,release_1_2_attempt
R76,2026-12-21,rdp_lane,release,76154f9,41.7,0.0,8.6,0,0,6140,release_1_2
R76,2026-12-21,vostok_rdp,release,76154f9,32.3,0.0,1.8,not recorded,0,102780,release_1_2
R77,2026-12-21,rdp_lane,timing at 909 ps,76154f9,-49.3,-610.0,,,,6140,measure_1g1
R78,2026-12-21,vostok_rdp,timing at 909 ps,76154f9,-61.9,-142.2,-3.2,,,102780,measure_1g1
R80,2026-12-21,rdp_lane,formal lane reset status,7ee5f7a,,,,,,,handshake_fix
R81,2026-12-21,rdp_lane,formal replays and reload bench,7ee5f7a,,,,,,,handshake_fix
R82,2026-12-21,rdp_lane,formal mutants,7ee5f7a,,,,,,,handshake_fix
R83,2026-12-21,rdp_lane,sign-off bench coverage mutants,0cb9ca2,,,,,,,handshake_fix
R84,2026-12-21,vostok_rdp,sign-off bench,7ee5f7a,,,,,,,handshake_fix
R85,2026-12-21,vostok_rdp,sign-off IR at 1000 and 909 ps,cb10a1e,,,,,,102780,ir_1g1
R86,2026-12-21,rdp_lane,sign-off IR at 909 ps,cb10a1e,,,,,,6140,ir_1g1
R87,2026-12-21,vostok_rdp,sign-off IR of grid A at 1000 and 909 ps,cb10a1e,,,,,,102780,ir_1g1
R88,2026-12-21,vostok_rdp,sign-off IR of grid B at 1000 and 909 ps,cb10a1e,,,,,,102780,ir_1g1
R89,2026-12-21,vostok_rdp,sign-off IR of grid C at 1000 and 909 ps,cb10a1e,,,,,,102780,ir_1g1
R90,2026-12-21,rdp_lane,synthesis at 909 ps,76154f9,,,,,,2738,retiming
R91,2026-12-21,rdp_lane,synthesis at 909 ps,7d72f05,,,,,,2766,retiming
R92,2026-12-21,rdp_lane,formal retime proof,2078e68,,,,,,,retiming
R93,2026-12-21,rdp_lane,formal retime self-test,2078e68,,,,,,,retiming
R94,2026-12-21,rdp_lane,bench,7d72f05,,,,,,,retiming
R95,2026-12-21,rdp_lane,correlation,cb10a1e,,,,,,6140,correlation
R95,2026-12-21,vostok_rdp,correlation,cb10a1e,,,,,,102780,correlation
R96,2026-12-21,rdp_lane,correlation,,,,,,,6140,correlation
R96,2026-12-21,vostok_rdp,correlation,,,,,,,102780,correlation
R97,2026-12-21,rdp_lane,correlation check,cb10a1e,,,,,,6140,correlation
R98,2026-12-21,rdp_lane,placement,cb10a1e,42.1,0.0,-2.6,,,6140,correlation
R98,2026-12-21,rdp_lane,clock tree,cb10a1e,1.4,0.0,10.2,,,6140,correlation
R99,2026-12-21,rdp_lane,placement,,39.0,0.0,-12.0,,,6140,correlation
R99,2026-12-21,rdp_lane,clock tree,,10.9,0.0,9.8,,,6140,correlation
R100,2026-12-21,vostok_rdp,extraction agreement,1e5821c,36.3,0.0,-0.4,,,102780,checks_1g1
R101,2026-12-21,vostok_rdp,own checks at 1000 ps,1e5821c,29.4,0.0,-3.2,,,102780,checks_1g1
R101,2026-12-21,vostok_rdp,own checks at 909 ps,1e5821c,-61.6,-5024.7,-3.2,,,102780,checks_1g1
R102,2026-12-21,vostok_rdp,hand-off at both grades,1e5821c,,,,,,102780,checks_1g1
R103,2026-12-21,vostok_rdp,hand-off self-test,1e5821c,,,,,,,checks_1g1
R104,2026-12-21,rdp_lane,views at 1000 ps,1e5821c,,,,,,6140,checks_1g1
R105,2026-12-21,vostok_rdp,synthesis at 909 ps,76154f9,,,,,,5646,readbus
R106,2026-12-21,vostok_rdp,synthesis at 909 ps,9f9cb11,,,,,,5640,readbus
R107,2026-12-21,vostok_rdp,formal readbus proof and bench,7d31896,,,,,,,readbus
R108,2026-12-21,rdp_lane,floorplan check on release 1.2,7b09545,,,,,,6140,floorplan_1g1
R108,2026-12-21,vostok_rdp,floorplan check on release 1.2,7b09545,,,,,,102780,floorplan_1g1
R109,2026-12-21,rdp_lane,floorplan check on development build at 909 ps,7b09545,,,,,,6140,floorplan_1g1
R109,2026-12-21,vostok_rdp,floorplan check on development build at 909 ps,7b09545,,,,,,102780,floorplan_1g1
R110,2026-12-21,vostok_rdp,trial route at 909 ps on release 1.2's partition,e269d8f,37.5,0.0,5.4,,0,102780,release_1_3
R111,2026-12-21,rdp_lane,route at 909 ps,f0e412b,21.9,0.0,7.9,0,0,6140,release_1_3
R111,2026-12-21,vostok_rdp,route at 909 ps,f0e412b,13.8,0.0,4.3,50,0,102780,release_1_3
R112,2026-12-21,rdp_lane,sign-off record at 1.0 and 1.1 GHz,3669a70,21.9,0.0,7.9,0,0,6140,release_1_3
R112,2026-12-21,vostok_rdp,sign-off record at 1.0 and 1.1 GHz,3669a70,13.8,0.0,4.3,50,0,102780,release_1_3
R113,2026-12-21,rdp_lane,release,cadd6e2,21.9,0.0,7.9,0,0,6140,release_1_3
R113,2026-12-21,vostok_rdp,release,cadd6e2,13.8,0.0,4.3,50,0,102780,release_1_3
R114,2026-12-21,vostok_rdp,trial route at 909 ps: early CSR tap feed and device 0's port gates,50ca526,13.5,0.0,4.0,,0,102780,clock_trials_1_3
R115,2026-12-21,vostok_rdp,trial route at 909 ps: early CSR tap feed alone,,10.6,0.0,0.3,,0,102780,clock_trials_1_3
R116,2026-12-21,vostok_rdp,trial route at 909 ps: early CSR tap feed and quadruple trunk spacing,,11.7,0.0,2.2,,0,102780,clock_trials_1_3
R117,2026-12-21,vostok_rdp,trial route at 909 ps: R116 with the trunk start sized,,-16.4,-38.2,1.8,,0,102780,clock_trials_1_3
R118,2026-12-21,vostok_rdp,route at 909 ps restored and measured,e4b24ed,12.9,0.0,5.5,50,0,102780,clock_trials_1_3
R119,2026-12-21,vostok_rdp,trial route at 909 ps: R117 with 30 ps setup margin between the clocks,,36.3,0.0,2.5,,0,102780,clock_trials_1_3
R120,2026-12-21,rdp_lane,formal lane reset status with a slower lane clock,f7642dd,,,,,,,handshake_fix
R121,2026-12-21,rdp_lane,formal run pattern with slower lane clocks,b4ac6a0,,,,,,,handshake_fix
R122,2026-12-22,rdp_lane,route at 909 ps,fbeb63b,,,,,,6140,resets_and_overruns
R122,2026-12-22,vostok_rdp,route at 909 ps: mends at double trunk spacing,fbeb63b,38.1,,6.0,,,102780,resets_and_overruns
R123,2026-12-22,vostok_rdp,route at 909 ps: quadruple trunk spacing,0feadde,,,,,,102780,resets_and_overruns
R124,2026-12-22,vostok_rdp,route at 909 ps: AO22 clock roots,c359ebb,16.4,0.0,2.8,916,0,102780,resets_and_overruns
R125,2026-12-22,rdp_lane,sign-off record,6be3631,8.8,0.0,8.6,0,0,6140,resets_and_overruns
R125,2026-12-22,vostok_rdp,sign-off record,6be3631,0.4,0.0,0.4,916,0,102780,resets_and_overruns
R127,2026-12-22,vostok_rdp,route at 909 ps: clock pin ECO,,16.4,0.0,2.8,916,0,102780,clock_eco
R128,2026-12-22,rdp_lane,sign-off record,1a24037,8.8,0.0,8.6,0,0,6140,clock_eco
R128,2026-12-22,vostok_rdp,sign-off record,1a24037,0.4,0.0,0.4,916,0,102780,clock_eco
