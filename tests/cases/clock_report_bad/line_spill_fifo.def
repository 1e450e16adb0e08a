VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_spill_fifo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 144 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_isp_first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_isp_second SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_mem SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - u_inv2 INVx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - u_inv3 INVx3_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_isp + NET clk_isp + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 9988 ) S ;
    - clk_mem + NET clk_mem + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 9988 ) S ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 9988 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 9988 ) S ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2500 9988 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 9988 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3500 9988 ) S ;
END PINS
NETS 10 ;
    - clk_isp ( PIN clk_isp ) ( u_isp_first CLK ) ( u_isp_second CLK ) + USE CLOCK ;
    - clk_mem ( PIN clk_mem ) ( u_mem CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_isp_first SE ) ( u_isp_second SE ) ( u_mem SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_isp_first SI ) + USE SIGNAL ;
    - first_q ( u_isp_first QN ) ( hold1 A ) ( u_mem D ) + USE SIGNAL ;
    - hold1_y ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold2_y ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - hold3_y ( hold3 Y ) ( u_isp_second SI ) + USE SIGNAL ;
    - second_q ( u_isp_second QN ) ( u_inv1 A ) + USE SIGNAL ;
    - mem_q ( u_mem QN ) ( u_isp_first D ) ( u_isp_second D ) ( u_mem SI ) + USE SIGNAL ;
END NETS
END DESIGN
