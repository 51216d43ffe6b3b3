VERSION 5.8 ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - u_e TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
