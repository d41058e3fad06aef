VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ted_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62208 125820 ) ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 962 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 962 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 962 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 962 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_sram.g_macro\[0\].u_regfile fakeregfile_32x46 + FIXED ( 30000 60000 ) FN ;
    - u_hold_buffer INVx1_ASAP7_75t_L + PLACED ( 29000 61000 ) N ;
    - u_coef_table.slot_data\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - bin_data[0] + NET bin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 125820 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
    - corr_valid + NET corr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 40000 125820 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 48 12 )
        + PLACED ( 62208 20000 ) W ;
END PINS
NETS 5 ;
    - bin_data[0] ( PIN bin_data[0] ) ( u_coef_table.slot_data\[0\] D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_coef_table.slot_data\[0\] CLK ) + USE SIGNAL ;
    - corr_valid ( PIN corr_valid ) ( u_hold_buffer Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
