VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 46440 ) ;
COMPONENTS 6 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - spare_0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 2700 2160 ) N ;
    - spare_0_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
    - _004711_ AO21x1_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - u_config.mode_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 43200 32400 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
END COMPONENTS
END DESIGN
