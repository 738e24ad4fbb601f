# ============================================================================
# reference_unread_pin.def : reference whose pin carries a mask
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203040 136620 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3720 BY 1 STEP 54 0 ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 MASK 1 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68316 ) N ;
END PINS
END DESIGN
