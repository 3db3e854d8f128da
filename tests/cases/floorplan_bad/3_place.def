VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nardoo_mcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187542 141480 ) ;
TRACKS Y 12 DO 2947 STEP 48 LAYER M4 ;
COMPONENTS 5 ;
    - u_buffer.g_bank\[0\].u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 22194 105696 ) FN ;
    - u_buffer.g_bank\[0\].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 39582 105696 ) E ;
    - u_acm_table.u_ram.u_ram fakeram7_256x32 + FIXED ( 157032 2160 ) N ;
    - u_ingress.valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 50000 ) N ;
    - u_ingress.last$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 187542 70000 ) N ;
    - car0_valid + NET car0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 187542 130000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 13584 0 ) ( 23952 141480 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 45000 2151 ) ( 45000 139329 )
      NEW M8 544 + SHAPE STRIPE ( 8272 2151 ) ( 8272 139329 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.valid$_DFF_P_ SI ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_ingress.last$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
