# ============================================================================
# bad_slvt_spares.def : spare gates that push the share past the target
# ============================================================================
# expect: spare cells above the
# The design's twelve cells hold one SLVT cell (8.33%), and two SLVT spare
# gates take the whole to three in fourteen (21.43%), under the limit, so
# with --spares 'spare_*' --target 20 the share with the spares must fail
# the target while the design's alone passes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 17 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_d AO21x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_f XOR2x2_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - u_g OR2x2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_h NOR2xp33_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - u_i AND2x2_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - u_j INVx2_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - u_k SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - u_l TIELOx1_ASAP7_75t_L + PLACED ( 2700 1890 ) FS ;
    - spare_clk_00_inv0 INVx1_ASAP7_75t_SL + FIXED ( 3240 1080 ) N ;
    - spare_clk_00_nand0 NAND2x1_ASAP7_75t_SL + FIXED ( 3456 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 1350 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
