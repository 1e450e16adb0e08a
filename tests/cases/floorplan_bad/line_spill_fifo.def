VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_spill_fifo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 95580 FS DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store.u_set_0.u_mem0.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) E ;
    - u_dram.u_spill.u_mem0.u_macro fakeregfile_128x64 + FIXED ( 60000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 61000 59000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 99988 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 30000 99984 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 99988 ) S ;
END PINS
NETS 3 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
