# ============================================================================
# picture_unknown_master.def : placed miniature with a master of no LEF
# ============================================================================

# INVx1_ASAP7_75t_Q is in none of the kit's cell libraries, so the floorplan
# picture must refuse the layout and name it.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN picture_unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2970 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - spare_00_inv INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_head.inverter INVx1_ASAP7_75t_Q + PLACED ( 1620 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
END COMPONENTS

PINS 1 ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1485 ) N ;
END PINS

END DESIGN
