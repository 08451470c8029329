# Bad input for the spare check: NAND2 input B of the spare cluster is left
# open, and spare inverter spare_c00_inv_1 of the placed stage is gone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
COMPONENTS 12 ;
    - bank0 fakeram7_256x256 + FIXED ( 20000 36000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - se_buffer BUFx2_ASAP7_75t_R + PLACED ( 24030 8100 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 8100 8100 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 20250 10800 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 21060 10800 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 10044 60210 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 14040 14850 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 14202 14850 ) FS ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 14364 14850 ) FS ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 14040 15120 ) N ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 14364 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( spare_c00_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( se_buffer A ) + USE SIGNAL ;
    - se ( se_buffer Y ) ( u_flop SE ) ( spare_c00_flop_0 SE ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( u_nand A ) + USE SIGNAL ;
    - n1 ( u_nand Y ) ( u_flop D ) + USE SIGNAL ;
    - n2 ( u_flop QN ) ( u_inv A ) ( u_nand B ) + USE SIGNAL ;
    - n3 ( u_inv Y ) ( u_far A ) + USE SIGNAL ;
    - out_data ( u_far Y ) ( PIN out_data ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_tielo L ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A )
      ( spare_c00_flop_0 D ) + USE SIGNAL ;
    - spare_c00_hi ( spare_c00_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
