VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
TRACKS Y 12 DO 2080 STEP 48 LAYER M4 ;
TRACKS X 12 DO 830 STEP 48 LAYER M5 ;
COMPONENTS 2 ;
- u_tags.g_way[0].u_sram.u_macro fakeram7_64x28 + FIXED ( 2160 61530 ) FN ;
- u_tags.g_way[3].u_sram.u_macro fakeram7_64x28 + FIXED ( 2160 80160 ) FN ;
END COMPONENTS
END DESIGN
