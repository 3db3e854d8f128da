VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u2 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u3 NAND2xp33_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u4 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
