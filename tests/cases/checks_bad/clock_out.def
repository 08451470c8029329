# Bad input for the Liberty view check, as a layout: l1_valid is the OR of a flop clocked
# at the port and one clocked through twelve delay cells, so its early clock to output
# stands far below its late one, and a view with one clock-to-output table a port
# (OpenROAD's writer) misses the early figure
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 43200 ) ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - early DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 20250 ) FS ;
    - late DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 20250 ) FS ;
    - delay0 HB4xp67_ASAP7_75t_R + PLACED ( 21600 20250 ) FS ;
    - delay1 HB4xp67_ASAP7_75t_R + PLACED ( 22680 20250 ) FS ;
    - delay2 HB4xp67_ASAP7_75t_R + PLACED ( 23760 20250 ) FS ;
    - delay3 HB4xp67_ASAP7_75t_R + PLACED ( 24840 20250 ) FS ;
    - delay4 HB4xp67_ASAP7_75t_R + PLACED ( 25920 20250 ) FS ;
    - delay5 HB4xp67_ASAP7_75t_R + PLACED ( 27000 20250 ) FS ;
    - delay6 HB4xp67_ASAP7_75t_R + PLACED ( 28080 20250 ) FS ;
    - delay7 HB4xp67_ASAP7_75t_R + PLACED ( 29160 20250 ) FS ;
    - delay8 HB4xp67_ASAP7_75t_R + PLACED ( 30240 20250 ) FS ;
    - delay9 HB4xp67_ASAP7_75t_R + PLACED ( 31320 20250 ) FS ;
    - delay10 HB4xp67_ASAP7_75t_R + PLACED ( 32400 20250 ) FS ;
    - delay11 HB4xp67_ASAP7_75t_R + PLACED ( 33480 20250 ) FS ;
    - join OR2x2_ASAP7_75t_R + PLACED ( 41040 20250 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30264 42 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20172 ) N ;
    - l1_valid + NET l1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60438 20172 ) N ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( early CLK ) ( delay0 A ) + USE CLOCK ;
    - chain0 ( delay0 Y ) ( delay1 A ) + USE CLOCK ;
    - chain1 ( delay1 Y ) ( delay2 A ) + USE CLOCK ;
    - chain2 ( delay2 Y ) ( delay3 A ) + USE CLOCK ;
    - chain3 ( delay3 Y ) ( delay4 A ) + USE CLOCK ;
    - chain4 ( delay4 Y ) ( delay5 A ) + USE CLOCK ;
    - chain5 ( delay5 Y ) ( delay6 A ) + USE CLOCK ;
    - chain6 ( delay6 Y ) ( delay7 A ) + USE CLOCK ;
    - chain7 ( delay7 Y ) ( delay8 A ) + USE CLOCK ;
    - chain8 ( delay8 Y ) ( delay9 A ) + USE CLOCK ;
    - chain9 ( delay9 Y ) ( delay10 A ) + USE CLOCK ;
    - chain10 ( delay10 Y ) ( delay11 A ) + USE CLOCK ;
    - chain11 ( delay11 Y ) ( late CLK ) + USE CLOCK ;
    - in_valid ( PIN in_valid ) ( early D ) + USE SIGNAL ;
    - early_q ( early QN ) ( late D ) ( join A ) + USE SIGNAL ;
    - late_q ( late QN ) ( join B ) + USE SIGNAL ;
    - l1_valid ( PIN l1_valid ) ( join Y ) + USE SIGNAL ;
END NETS
END DESIGN
