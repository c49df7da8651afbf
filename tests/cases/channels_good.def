# Partition row with 8.64 um channels
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dstt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1274000 187000 ) ;
COMPONENTS 9 ;
    - u_port0 dstt_port + FIXED ( 40000 5400 ) N ;
    - u_port1 dstt_port + FIXED ( 238720 5400 ) N ;
    - u_port2 dstt_port + FIXED ( 437440 5400 ) N ;
    - u_port3 dstt_port + FIXED ( 636160 5400 ) N ;
    - u_port4 dstt_port + FIXED ( 834880 5400 ) N ;
    - u_port5 dstt_port + FIXED ( 1033600 5400 ) N ;
    - u_distribute.u_band_hub.stage_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 438000 170000 ) N ;
    - u_mac_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 100000 2000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 232000 60000 ) N ;
END COMPONENTS
END DESIGN
