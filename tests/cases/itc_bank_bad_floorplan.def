VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 50000 100000 ) N ;
- slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 52000 100000 ) N ;
- u_tags.g_way[0].u_sram.u_macro fakeram7_64x28 + FIXED ( 60000 60000 ) W ;
- u_data.g_transform[0].u_sram.u_macro fakeram_256x128 + FIXED ( 20000 2160 ) N ;
- u_data.g_transform[1].u_sram.u_macro fakeram_256x128 + PLACED ( 30000 2160 ) FN ;
END COMPONENTS
PINS 4 ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 5012 0 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 10004 120000 ) N ;
- cmd_op[0] + NET cmd_op[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 20036 120000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 120000 50028 ) N ;
END PINS
NETS 4 ;
- cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
- res_valid ( PIN res_valid ) + USE SIGNAL ;
- cmd_op[0] ( PIN cmd_op[0] ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
