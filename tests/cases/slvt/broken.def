VERSION 5.8 ;
DESIGN tdr_tile ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
