run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
part_grid_metal5,hpe_part,pdn failed,,,,,,
part_outline_first,hpe_part,place,1.062,0.000,-0.421,0.0966,,562241
part_outline_resized,hpe_part,place,1.146,0.000,-0.431,0.0966,,506522
top_placement_first,hpe_top,place,0.625,0.000,-0.431,,,450724
top_placement_resized,hpe_top,place,0.318,0.000,-0.364,0.0990,,422848
top_camera_capture,hpe_top,place,0.822,0.000,-0.443,0.0987,,423768
part_rebuild_latest_rtl,hpe_part,place,1.129,0.000,-0.450,0.0959,,503670
top_rebuild_latest_rtl,hpe_top,place,0.918,0.000,-0.435,0.0993,,421748
part_cts_skew_015,hpe_part,cts,1.074,0.000,0.094,,,545091
part_cts_skew_03,hpe_part,cts,1.251,0.000,0.092,,,533214
part_route_first,hpe_part,route,1.385,0.000,0.076,0,0,536045
part_signoff_first,hpe_part,signoff,1.542,0.000,0.072,0,32,536045
part_route_decap_fill,hpe_part,route,1.100,0.000,0.080,0,0,536159
top_groute_channels_20um,hpe_top,global route,0.502,0.000,0.100,failed,,
top_groute_margins_120um,hpe_top,global route,0.330,0.000,0.095,failed,,
part_signoff_second,hpe_part,signoff,1.404,0.000,0.092,0,9,536159
top_groute_sram_gap_20um,hpe_top,global route,,,,failed,,
top_route_sram_gap_60um,hpe_top,route,0.783,0.000,0.092,0,0,454373
part_route_spares_100x115,hpe_part,route,0.986,0.000,0.078,0,0,540493
top_groute_channel_rebuilt_views,hpe_top,global route,,,,failed,,
top_route_channels_blocked,hpe_top,route,0.687,0.000,0.090,0,0,456496
part_signoff_make,hpe_part,signoff,1.267,0.000,0.093,0,0,540493
top_signoff_make,hpe_top,signoff,0.619,0.000,0.103,0,1,466480
rc_correlation,hpe_top hpe_part,parasitics,,,,,,
top_grid_feeds,hpe_top,route,0.562,0.000,0.092,8,0,462483
top_slew_channel,hpe_top,route,0.562,0.000,0.092,8,0,462483
part_rc_extend,hpe_part,route,0.792,0.000,0.072,0,0,546704
repair_buffers,hpe_part,final,0.998,0.000,0.076,,0,538946
repair_buffers,hpe_top,final,0.726,0.000,0.068,,0,460315
top_antenna_diodes,hpe_top,route,0.607,0.000,0.088,,0,464951
mutants_survivors,hpe_part,mutants,,,,,,
mutants_survivors,hpe_top,mutants,,,,,,
fill_faults_part,hpe_part,drc lvs,,,,,0,540493
fill_faults_top_rebuilt,hpe_top,drc lvs,0.747,0.000,0.074,0,0,467130
fill_timing_part,hpe_part,fill timing,1.166,,0.100,,,540493
fill_timing_top,hpe_top,fill timing,0.677,,0.103,,,466480
closure_signoff,hpe_part,signoff,1.268,0.000,0.103,0,0,539965
closure_signoff,hpe_top,signoff,0.405,0.000,0.042,0,0,468142
release_1_0,hpe_part hpe_top,signoff release,0.405,0.000,0.042,0,0,
eco1_port_nets,hpe_top_eco1,layout checks failed (port buffers),0.405,0.000,0.042,,,468142
eco1_branch_hidden,hpe_top_eco1,layout checks failed (routing),0.405,0.000,0.042,,,468142
eco1_router_diode,hpe_top_eco1,layout checks failed (routing),,,,,,
eco1_signoff,hpe_top_eco1,signoff,0.236,0.000,0.042,0,0,468142
outline_strip52,hpe_top,route failed (1 open),0.644,0.000,0.059,0,1,
outline_netlist,hpe_part,route,1.077,0.000,0.080,0,0,540294
outline_netlist,hpe_top,route,0.518,0.000,0.098,0,0,464994
scan_order_trial,hpe_part,signoff timing subset,1.199,0.000,0.074,,,
scan_order_trial,hpe_top,signoff timing subset,0.477,0.000,0.109,,,
scan_lockup_balance,hpe_part,signoff timing subset,1.215,0.000,0.076,,,
scan_lockup_balance,hpe_top,signoff timing subset,0.376,0.000,0.098,,,
scan_hold_margin,hpe_part,signoff timing subset,1.313,0.000,0.090,,,
scan_hold_margin,hpe_top,signoff timing subset,0.359,0.000,0.094,,,
release12_226486b,hpe_part,signoff,1.125,0.000,0.130,,0,551371
release12_226486b,hpe_top,signoff failed (crossings; electrical: test-mode slew 2.723 ns),,,,,,
release12_chains_buf4,hpe_top,eco (flow timer),0.696,0.000,0.090,,0,
release12_79253c6,hpe_part,signoff,1.125,0.000,0.130,,0,551371
release12_79253c6,hpe_top,signoff,0.740,0.000,0.101,,0,318188
release12_9a7c04d,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release12_9a7c04d,hpe_top,signoff failed (drc: AFil.g global Activ 34.9% against 35%),0.681,0.000,0.099,,1,314256
release12_0943c51,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release12_0943c51,hpe_top,signoff,0.681,0.000,0.099,,0,314256
release12_0943c51_release,hpe_part,signoff --release failed (mutants: 80% by the design's bench),1.223,0.000,0.126,,0,523175
release12_0943c51_release,hpe_top,signoff --release failed (levels: partition OPEN),0.681,0.000,0.099,,0,314256
release12_2a960f1_place,hpe_top,place (spare cover first reach 64 um),,,,,,297014
release12_2a960f1,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release12_2a960f1,hpe_top,signoff,0.795,0.000,0.112,,0,309127
release12_2a960f1_release,hpe_part,signoff --release failed (mutants: 80% by the design's bench),1.223,0.000,0.126,,0,523175
release12_2a960f1_release,hpe_top,signoff --release failed (levels: partition OPEN),0.795,0.000,0.112,,0,309127
release12_0e1875d,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release12_0e1875d,hpe_top,signoff,0.795,0.000,0.112,,0,309127
release12_90c83bb,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release12_90c83bb,hpe_top,signoff,0.795,0.000,0.112,,0,309127
release13_eb447d6,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release13_eb447d6,hpe_top,signoff,0.425,0.000,0.110,,0,312723
release13_eb447d6_release,hpe_part,signoff --release failed (mutants 24 of 30),1.223,0.000,0.126,,0,523175
release14_7255764,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release14_7255764,hpe_top,signoff failed (goal setup_slack_ns 0.105),0.105,0.000,0.105,,0,310150
release14_2a8eeb8,hpe_part,signoff,1.223,0.000,0.126,,0,523175
release14_8209cc0,hpe_top,signoff,0.773,0.000,0.105,,0,310527
