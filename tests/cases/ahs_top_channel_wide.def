VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 562140 236520 ) ;
ROW ROW_0 asap7sc7p5t 432 540 FS DO 10402 BY 1 STEP 54 0 ;
ROW ROW_873 asap7sc7p5t 432 236250 N DO 10402 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_part0 ahs_part + FIXED ( 5184 5130 ) N ;
- u_part1 ahs_part + FIXED ( 145152 5130 ) N ;
- u_part2 ahs_part + FIXED ( 291168 5130 ) N ;
- u_part3 ahs_part + FIXED ( 425088 5130 ) N ;
- u_part4 ahs_part + FIXED ( 5184 142830 ) FS ;
- u_part5 ahs_part + FIXED ( 145152 142830 ) FS ;
- u_part6 ahs_part + FIXED ( 285120 142830 ) FS ;
- u_part7 ahs_part + FIXED ( 425088 142830 ) FS ;
- u_mesh_receive0.in_valid SDFHx1_ASAP7_75t_R + PLACED ( 2160 118260 ) N ;
- u_dispatch.lane_buffer BUFx4_ASAP7_75t_L + PLACED ( 280000 118260 ) N ;
- u_ahb_regs.hready_buffer BUFx2_ASAP7_75t_SL + PLACED ( 556000 118260 ) N ;
END COMPONENTS
END DESIGN
