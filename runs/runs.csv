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
