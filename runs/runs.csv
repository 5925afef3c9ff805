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
