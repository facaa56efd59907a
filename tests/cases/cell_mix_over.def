# ============================================================================
# cell_mix_over.def : placed miniature over every cell mix limit
# ============================================================================

# Three of six logic cells are hold buffers (36% of the cell area), two are
# SLVT (33% of the cells), and the cells fill 35% of the core. The tap cell
# counts toward none of the figures.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2970 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1350 1080 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) FS ;
- u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1296 1620 ) FS ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
END COMPONENTS

END DESIGN
