VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ted_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - data_q INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - sum_0 FAx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - sum_1 FAx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 3000 1350 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 4000 1350 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_L + PLACED ( 5000 1350 ) N ;
END COMPONENTS
END DESIGN
