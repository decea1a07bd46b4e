VERSION 5.8 ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- cell_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell_b NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- cell_c INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- tap_a TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
