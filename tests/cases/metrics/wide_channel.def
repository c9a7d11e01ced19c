VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_station ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 275778 560790 ) ;

COMPONENTS 11 ;
- u_port0 acs_port + FIXED ( 11520 11520 ) N ;
- u_port1 acs_port + FIXED ( 11520 134208 ) N ;
- u_port2 acs_port + FIXED ( 11520 240000 ) N ;
- u_port3 acs_port + FIXED ( 11520 354240 ) N ;
- u_table.u_shadow0.u_macro fakeram7_128x64 + FIXED ( 43632 537840 ) N ;
- u_table.u_shadow1.u_macro fakeram7_128x64 + FIXED ( 60352 537840 ) FN ;
- u_log.u_log_high.u_macro fakeram_256x128 + FIXED ( 120960 475200 ) N ;
- u_log.u_log_low.u_macro fakeram_256x128 + FIXED ( 137680 475200 ) FN ;
- u_table.u_shadow2.u_macro fakeram7_128x64 + FIXED ( 198288 537840 ) N ;
- u_table.u_shadow3.u_macro fakeram7_128x64 + FIXED ( 215008 537840 ) FN ;
- u_registers.ctrl_reg SDFHx1_ASAP7_75t_L + PLACED ( 120960 457920 ) N ;
END COMPONENTS

END DESIGN
