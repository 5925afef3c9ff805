VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104004 69120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1886 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1886 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 N DO 1886 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- g_sram\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 38000 1104 ) N ;
- g_sram\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 40000 1104 ) FN ;
- u_bank.entry_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 1080 ) FS ;
- u_queue.issue_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 1350 ) N ;
- u_queue.ready_count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 1350 ) N ;
END COMPONENTS
PINS 6 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52000 69050 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52096 69050 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52192 69050 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52288 69050 ) S ;
- issue_valid + NET issue_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 -70 ) ( 16 70 ) + PLACED ( 60000 69050 ) S ;
- cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 52000 70 ) N ;
END PINS
NETS 6 ;
- core_clk ( PIN core_clk ) ( u_bank.entry_valid\[0\]$_DFF_P_ CLK ) ( u_queue.issue_valid$_DFF_P_ CLK ) ( u_queue.ready_count\[0\]$_DFF_P_ CLK ) ;
- scan_en ( PIN scan_en ) ( u_bank.entry_valid\[0\]$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_bank.entry_valid\[0\]$_DFF_P_ SI ) ;
- chain_0 ( u_bank.entry_valid\[0\]$_DFF_P_ QN ) ( u_queue.issue_valid$_DFF_P_ SI ) ;
- issue_valid ( PIN issue_valid ) ( u_queue.issue_valid$_DFF_P_ QN ) ;
- cpl_valid ( PIN cpl_valid ) ;
END NETS
END DESIGN
