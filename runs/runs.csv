run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
ahs_part_place_1,ahs_part,placement,,,,,,6053,ahs_part_floorplan.rst
ahs_part_place_2,ahs_part,placement,-44.1,-120.9,8.4,,,6056,ahs_part_floorplan.rst
ahs_part_place_3,ahs_part,placement,8.4,0.0,7.4,,,,ahs_part_floorplan.rst
ahs_part_place_4,ahs_part,placement,-196.0,-1587.8,7.1,,,6059,ahs_part_floorplan.rst
ahs_part_place_5,ahs_part,placement,-50.8,-50.8,7.3,,,,ahs_part_floorplan.rst
ahs_part_place_6,ahs_part,placement,7.0,0.0,8.6,,,6050,ahs_part_floorplan.rst
ahs_top_place_1,ahs_top,placement,-94.4,-142.0,9.2,,,,ahs_top_floorplan.rst
ahs_top_place_2,ahs_top,placement,-8.7,-17.6,7.0,,,3108,ahs_top_floorplan.rst
ahs_top_place_3,ahs_top,placement,-360.5,-178738.6,6.2,,,,ahs_top_floorplan.rst
ahs_part_place_7,ahs_part,placement,-11.9,-20.5,8.5,,,6043,ahs_part_views.rst
ahs_top_place_4,ahs_top,placement,-234.7,-71820.5,4.9,,,4138,ahs_top_spine_stage.rst
ahs_top_place_5,ahs_top,placement,-239.3,-25447.8,6.5,,,4195,ahs_top_spine_stage.rst
ahs_top_place_6,ahs_top,placement,-294.1,-87084.5,7.2,,,4197,ahs_top_spine_stage.rst
ahs_top_place_7,ahs_top,placement,-197.7,-44879.8,4.8,,,4214,ahs_top_spine_stage.rst
ahs_top_place_8,ahs_top,placement,-195.2,-32458.5,3.3,,,,ahs_top_wire_estimate.rst
ahs_top_place_9,ahs_top,placement,-100.5,-5402.1,3.0,,,,ahs_top_wire_estimate.rst
ahs_top_place_10,ahs_top,placement,-136.3,-8539.7,6.7,,,,ahs_top_wire_estimate.rst
ahs_top_place_11,ahs_top,placement,-100.5,-5402.1,3.0,,,,ahs_top_wire_estimate.rst
ahs_part_synth_1,ahs_part,synthesis,,,,,,4813.3,first_synthesis.rst
ahs_part_synth_2,ahs_part,synthesis,,,,,,4557.0,first_synthesis.rst
ahs_part_synth_3,ahs_part,synthesis,,,,,,5194,first_synthesis.rst
ahs_top_synth_1,ahs_top,synthesis,,,,,,2572,first_synthesis.rst
ahs_top_place_12,ahs_top,placement,-102.2,-2710,6.5,,,,ahs_top_registered_grant.rst
ahs_top_place_13,ahs_top,placement,-294.7,,,,,,ahs_top_registered_grant.rst
ahs_part_cts_8,ahs_part,cts,-18.8,,14.6,,,,ahs_part_layout.rst
ahs_part_cts_9,ahs_part,cts,-31.9,,12.5,,,,ahs_part_layout.rst
ahs_part_cts_10,ahs_part,cts,-13.1,,15.0,,,,ahs_part_layout.rst
ahs_part_route_11,ahs_part,detailed route,-4.5,,14.7,0,267,,ahs_part_layout.rst
ahs_part_route_12,ahs_part,final,0.2,,14.7,0,0,6392,ahs_part_layout.rst
ahs_top_place_15,ahs_top,placement,-98.9,-430.9,7.6,,,,ahs_top_clock_tree.rst
ahs_top_cts_16,ahs_top,cts,-50.6,-9030.1,-12.8,,,,ahs_top_clock_tree.rst
ahs_top_cts_17,ahs_top,cts,-70.6,-2214.7,1.0,,,,ahs_top_clock_tree.rst
ahs_top_cts_18,ahs_top,cts,-42.1,-925.9,0.9,,,,ahs_top_clock_tree.rst
ahs_top_cts_19,ahs_top,cts,-19.0,-226.3,7.2,,,,ahs_top_clock_tree.rst
ahs_top_grt_19,ahs_top,global route,,,,32756,,,ahs_top_routing.rst
ahs_top_grt_20,ahs_top,global route,,,,7590,,,ahs_top_routing.rst
ahs_top_grt_21,ahs_top,global route,-29.0,-148.8,10.1,2340,,,ahs_top_routing.rst
ahs_top_grt_21b,ahs_top,global route,-15.9,-122.7,10.1,1129,,,ahs_top_routing.rst
ahs_top_grt_22,ahs_top,global route,-24.0,-199.5,10.2,102,,,ahs_top_routing.rst
ahs_top_grt_22b,ahs_top,global route,-84.6,-1345.4,10.2,63,,,ahs_top_routing.rst
ahs_top_grt_23,ahs_top,global route,-25.7,-139.9,10.8,120,,,ahs_top_routing.rst
ahs_top_grt_24,ahs_top,global route,-53.8,-415.1,10.5,75,,,ahs_top_routing.rst
ahs_top_grt_25,ahs_top,global route,-46.8,-776.8,10.8,12,,,ahs_top_routing.rst
ahs_top_grt_26,ahs_top,global route,-49.2,-940.8,11.9,17,,,ahs_top_routing.rst
ahs_top_grt_27,ahs_top,global route,-46.9,-778.4,6.9,5,,,ahs_top_routing.rst
ahs_top_cts_28,ahs_top,cts,2.9,0.0,10.0,,,,ahs_top_clock_tree.rst
ahs_top_grt_28,ahs_top,global route,-1.0,-1.0,10.9,3,,,ahs_top_routing.rst
ahs_top_grt_29,ahs_top,global route,6.6,0.0,9.9,1,,,ahs_top_routing.rst
ahs_top_route_29,ahs_top,detailed route,,,,,4,,ahs_top_routing.rst
ahs_top_route_31,ahs_top,detailed route,6.0,0.0,9.9,0,0,,ahs_top_routing.rst
ahs_top_cts_32,ahs_top,cts,-0.2,-0.2,10.1,,,,ahs_top_clock_tree.rst
ahs_top_final_32,ahs_top,final,-2.5,-5.3,7.8,0,0,5042,ahs_top_routing.rst
ahs_top_signoff_32,ahs_top,signoff slack,-324.6,-645.1,4.0,0,0,5042,ahs_top_routing.rst
ahs_top_signoff_33,ahs_top,signoff slack,15.9,0.0,16.1,0,0,,ahs_top_routing.rst
ahs_top_cts_34,ahs_top,cts,2.8,0.0,22.1,,,,ahs_top_signoff.rst
ahs_top_grt_34,ahs_top,global route,0.1,0.0,18.8,0,,,ahs_top_signoff.rst
ahs_top_final_34,ahs_top,final,,,,0,0,,ahs_top_signoff.rst
ahs_part_final_13,ahs_part,final,,,,0,0,,ahs_part_layout.rst
ahs_part_floorplan_14,ahs_part,floorplan,,,,,,,ir_hot_spots.rst
ahs_part_cts_14,ahs_part,cts,-14.2,,15.0,,,,ir_hot_spots.rst
ahs_part_cts_15,ahs_part,cts,-5.2,,15.0,,,,ir_hot_spots.rst
ahs_part_cts_16,ahs_part,cts,3.4,,15.0,,,,ir_hot_spots.rst
ahs_top_floorplan_35,ahs_top,floorplan,,,,,,,ir_hot_spots.rst
ahs_top_cts_36,ahs_top,cts,0.0,0.0,18.9,,,,ir_hot_spots.rst
ahs_top_cts_37,ahs_top,cts,0.3,0.0,19.1,,,,ir_hot_spots.rst
ahs_top_trial_B,ahs_top,flat timing,15.2,,-0.8,,,,ahs_top_repair.rst
ahs_top_trial_G,ahs_top,flat timing,-16.1,,4.6,,,,ahs_top_repair.rst
ahs_top_trial_H,ahs_top,flat timing,-5.2,,9.1,,,,ahs_top_repair.rst
ahs_top_trial_I1,ahs_top,flat timing,-3.4,,14.0,,,,ahs_top_repair.rst
ahs_top_trial_K,ahs_top,flat timing,9.3,,12.4,,,,ahs_top_repair.rst
ahs_part_release_1_0,ahs_part,signoff slack,22.3,0.0,13.8,,0,11678,release_1_0.rst
ahs_top_release_1_0,ahs_top,signoff slack,42.7,0.0,8.8,,0,134779,release_1_0.rst
ahs_top_flat_release_1_0,ahs_top,flat timing,26.4,0.0,10.5,,,,release_1_0.rst
ahs_part_ccb89f8,ahs_part,signoff slack,22.3,0.0,13.8,,0,11678,release_1_0.rst
ahs_top_ccb89f8,ahs_top,signoff slack,42.7,0.0,8.8,,0,134779,release_1_0.rst
ahs_top_flat_ccb89f8,ahs_top,flat timing,26.4,0.0,10.5,,,,release_1_0.rst
ahs_part_release_1_0_1,ahs_part,signoff slack,22.3,0.0,13.8,,0,11678,release_1_0_1.rst
ahs_top_release_1_0_1,ahs_top,signoff slack,42.7,0.0,8.8,,0,134779,release_1_0_1.rst
ahs_top_flat_release_1_0_1,ahs_top,flat timing,26.4,0.0,10.5,,,,release_1_0_1.rst
ahs_part_gates_a,ahs_part,signoff slack,24.3,0.0,14.1,,,,queue_clock_gates.rst
ahs_part_hold_c,ahs_part,signoff slack,18.2,0.0,7.0,,,,partition_hold.rst
ahs_part_hold_d,ahs_part,signoff slack,17.0,0.0,5.2,,,,partition_hold.rst
ahs_part_hold_e,ahs_part,signoff slack,16.4,0.0,7.3,,,,partition_hold.rst
ahs_part_hold_f,ahs_part,signoff slack,16.2,0.0,7.3,,,,partition_hold.rst
ahs_top_recovery_0,ahs_top,signoff slack,42.7,0.0,8.8,1,,,ahs_top_spine_repeaters.rst
ahs_top_recovery_trial1,ahs_top,global route,-84.4,-155.5,-0.6,1152,,,ahs_top_spine_repeaters.rst
ahs_top_recovery_trial2,ahs_top,detailed route failed,26.5,0.0,-4.9,9,4034,,ahs_top_spine_repeaters.rst
ahs_top_recovery_trial3,ahs_top,global route,-128.6,-4642.4,1.3,49,,,ahs_top_spine_repeaters.rst
ahs_top_recovery_4,ahs_top,signoff slack,15.4,0.0,14.4,,,,ahs_top_mesh_input_hold.rst
ahs_top_flat_recovery_4,ahs_top,flat timing,-2.0,-2.0,14.8,,,,ahs_top_mesh_input_hold.rst
ahs_top_recovery_5,ahs_top,detailed route stopped,,,,,,,ahs_top_mesh_input_hold.rst
ahs_top_recovery_6,ahs_top,signoff slack,26.4,0.0,8.8,1,,,ahs_top_threshold_recovery.rst
ahs_top_flat_recovery_6,ahs_top,flat timing,26.5,0.0,10.5,,,,ahs_top_threshold_recovery.rst
ahs_top_recovery_8,ahs_top,signoff slack,27.0,0.0,8.2,1,,,ahs_top_mesh_input_hold.rst
ahs_top_flat_recovery_8,ahs_top,flat timing,26.8,0.0,10.0,,,,ahs_top_mesh_input_hold.rst
ahs_part_release_1_1,ahs_part,signoff slack,17.6,0.0,7.5,,0,11678,release_1_1.rst
ahs_top_release_1_1,ahs_top,signoff slack,21.2,0.0,15.1,,0,134779,release_1_1.rst
ahs_top_flat_release_1_1,ahs_top,flat timing,6.9,0.0,9.9,,,,release_1_1.rst
