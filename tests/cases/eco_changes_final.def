VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 46440 ) ;
COMPONENTS 11 ;
    - u_flow_table.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 21600 16200 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - clockgate$_12 ICGx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - u_config.mode_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - _004711_ AO21x2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
    - hold18 BUFx2_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - hold19 BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - rebuffer5 BUFx3_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - FILLER_0_52 FILLER_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
END COMPONENTS
END DESIGN
