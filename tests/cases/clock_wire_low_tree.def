# ============================================================================
# clock_wire_low_tree.def : routed miniature with tree wire on M2
# ============================================================================

# The net from the clock buffer into the clock gate leaves M4 3 um short of
# the gate and runs the rest of the way on M2 along the row. The port net
# and the gated net reach their pins by via stacks alone.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_wire_low_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 2970 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 280 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_gate ICGx5_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 42 1215 ) N ;
END PINS

NETS 3 ;
- core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
  + ROUTED M4 ( 42 1215 ) ( 2187 * )
  NEW M3 ( 2187 1215 ) VIA34
  NEW M2 ( 2187 1215 ) VIA23
  NEW M1 ( 2187 1215 ) VIA12 ;
- tree_net ( u_root Y ) ( u_gate CLK ) + USE CLOCK
  + ROUTED M1 ( 2508 1215 ) VIA12
  NEW M2 ( 2508 1215 ) VIA23
  NEW M3 ( 2508 1215 ) VIA34
  NEW M4 ( 2508 1215 ) ( 8000 * )
  NEW M3 ( 8000 1215 ) VIA34
  NEW M3 ( 8000 1215 ) ( * 1233 )
  NEW M2 ( 8000 1233 ) VIA23
  NEW M2 ( 8000 1233 ) ( 11100 * ) ;
- gated_net ( u_gate GCLK ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M1 ( 11961 1215 ) VIA12
  NEW M2 ( 11961 1215 ) VIA23
  NEW M3 ( 11961 1215 ) VIA34
  NEW M4 ( 11961 1215 ) ( 14121 * )
  NEW M3 ( 14121 1215 ) VIA34
  NEW M2 ( 14121 1215 ) VIA23
  NEW M1 ( 14121 1215 ) VIA12 ;
END NETS

END DESIGN
