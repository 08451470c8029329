# Bad input for the utilization, SLVT share, pin match and routing layer checks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207360 181440 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3840 BY 1 STEP 54 0 ;
ROW ROW_671 asap7sc7p5t 0 181170 FS DO 3840 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3780 STEP 48 LAYER M4 ;
TRACKS X 12 DO 4320 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 2835 STEP 64 LAYER M6 ;
TRACKS X 32 DO 3240 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - bank0 fakeram7_256x256 + FIXED ( 14270 97440 ) N ;
    - bank1 fakeram7_256x256 + FIXED ( 61790 97440 ) N ;
    - bank2 fakeram7_256x256 + FIXED ( 109310 97440 ) N ;
    - bank3 fakeram7_256x256 + FIXED ( 174110 97440 ) N ;
    - regfile fakeregfile_128x64 + FIXED ( 32400 20000 ) N ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - slow0 INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 6 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 13884 ) N ;
    - l1_valid + NET l1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 207318 13836 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103692 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103668 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 100000 35 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -600 -90720 ) ( 600 90720 )
        + FIXED ( 202440 90720 ) N ;
END PINS
NETS 1 ;
    - in_valid ( PIN in_valid ) ( fast0 A ) + USE SIGNAL
      + ROUTED M4 ( 42 13884 ) ( 1500 * )
      NEW M7 ( 1500 13884 ) VIA78
      NEW M8 ( 1500 13884 ) ( 1200 * ) ;
END NETS
END DESIGN
