VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131868 88560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2402 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 87210 N DO 2402 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
- g_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 48000 1080 ) FN ;
- g_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 72000 1080 ) N ;
- u_bank.compare_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 1080 87210 ) N ;
- u_bank.compare_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 3240 87210 ) N ;
- u_bank.compare_2 XOR2xp5_ASAP7_75t_SL + PLACED ( 5400 87210 ) N ;
- u_bank.compare_3 NAND4xp75_ASAP7_75t_SL + PLACED ( 7560 87210 ) N ;
- u_bank.hit_q SDFHx1_ASAP7_75t_R + PLACED ( 10800 87210 ) N ;
- u_bank.entry_q SDFHx1_ASAP7_75t_R + PLACED ( 16200 87210 ) N ;
- u_queue.issue_valid SDFHx1_ASAP7_75t_R + PLACED ( 21600 87210 ) N ;
- u_queue.issue_buffer BUFx2_ASAP7_75t_L + PLACED ( 27000 87210 ) N ;
- u_queue.ready_or OR2x2_ASAP7_75t_R + PLACED ( 29160 87210 ) N ;
- u_queue.tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 31320 87210 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
- TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
- TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 34560 87210 ) N ;
- TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 35640 87210 ) N ;
- TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 36720 87210 ) N ;
- TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 37800 87210 ) N ;
- TAP_10 TAPCELL_ASAP7_75t_R + PLACED ( 38880 87210 ) N ;
- TAP_11 TAPCELL_ASAP7_75t_R + PLACED ( 39960 87210 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 9720 1080 ) FS ;
- FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 10800 1080 ) FS ;
- FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
- FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 12960 1080 ) FS ;
- FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 14040 1080 ) FS ;
- FILLER_6 DECAPx4_ASAP7_75t_R + PLACED ( 15120 1080 ) FS ;
- FILLER_7 DECAPx4_ASAP7_75t_R + PLACED ( 17280 1080 ) FS ;
- FILLER_8 DECAPx4_ASAP7_75t_R + PLACED ( 19440 1080 ) FS ;
- FILLER_9 DECAPx4_ASAP7_75t_R + PLACED ( 21600 1080 ) FS ;
END COMPONENTS
END DESIGN
