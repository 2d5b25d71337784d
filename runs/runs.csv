run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
R01,2026-12-20,rdp_lane,synthesis,c6bff81,,,,,,2674,first_synthesis
R02,2026-12-20,rdp_lane,placement,c6bff81,27.1,0.0,-9.0,7,,6029,trial_placement
R03,2026-12-20,vostok_rdp,placement,c6bff81,-208,,,,,150707,trial_placement
R04,2026-12-20,rdp_lane,placement,3934e3d,43.9,0.0,-9.0,7,,6029,trial_placement
R05,2026-12-20,vostok_rdp,placement,3934e3d,-29.1,-260.0,-10.0,166,,150707,trial_placement
R06,2026-12-20,rdp_lane,placement,8d344c9,77.4,0.0,-8.2,0,,6140,trial_placement
R07,2026-12-20,vostok_rdp,placement,8d344c9,-148.0,-1183.4,-10.1,112,,150707,trial_placement
