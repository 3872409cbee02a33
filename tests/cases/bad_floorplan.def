# ============================================================================
# bad_floorplan.def               Bank floorplan that breaks every rule
# ============================================================================
# Deliberate test input for the floorplan check, which must fail on it: a
# turned macro off the core edges, a cell in a halo, a plain flop, pins on
# the wrong edges and above M6, and a core far below 52% utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105840 105840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1870 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1870 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_wait_ram fakeram_256x64 + FIXED ( 10000 20000 ) E ;
    - u_desc_ram fakeram_256x64 + FIXED ( 66960 61680 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_head_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_near_macro INVx1_ASAP7_75t_R + PLACED ( 65880 62100 ) N ;
END COMPONENTS
PINS 4 ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 105792 ) N ;
    - append_valid + NET append_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 50000 ) N ;
    - bcast_valid[0] + NET bcast_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -48 -12 ) ( 0 12 ) + PLACED ( 105840 40000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 105840 52920 ) N ;
END PINS
NETS 4 ;
    - disp_valid ( PIN disp_valid ) ;
    - append_valid ( PIN append_valid ) ;
    - bcast_valid[0] ( PIN bcast_valid[0] ) ;
    - clk_core ( PIN clk_core ) ( u_head_valid CLK ) ;
END NETS
END DESIGN
