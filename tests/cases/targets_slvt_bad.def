# Deliberate bad input for checks/targets.py: three of the four logic cells
# are SLVT (75%, against a limit of 28%). The tap cell does not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_inverter INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- u_and AND2x2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- u_or OR2x2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
