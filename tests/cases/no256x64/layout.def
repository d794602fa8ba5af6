# -----------------------------------------------------------------------------
# layout.def    Bad case: a DEF with a withdrawn 256x64 macro
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
- u_bank.u_macro fakeram7_256x64 + FIXED ( 5000 5000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
END COMPONENTS
END DESIGN
