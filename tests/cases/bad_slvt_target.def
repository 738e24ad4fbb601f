# ============================================================================
# bad_slvt_target.def : two SLVT cells in nine, under the limit
# ============================================================================
# expect: target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_d AO21x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_e DFFHQNx1_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - u_f XOR2x2_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - u_g OR2x2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_h NOR2xp33_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - u_i AND2x2_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - fill_1 DECAPx4_ASAP7_75t_SL + PLACED ( 3100 1080 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
