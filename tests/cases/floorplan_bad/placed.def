# Faults: a narrow channel, a flipped bank, a bank off the north edge, an ingress pin on the east edge,
# a west pin off the east slots, unmirrored south pins, no supply pins, a chain that crosses clocks and
# starts far from its scan_in pin, and no other core chains (so none balanced)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190080 181440 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 3520 BY 1 STEP 54 0 ;
ROW ROW_671 asap7sc7p5t 0 181170 N DO 3520 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_box_store.g_bank[0].u_bank.u_macro fakeram7_256x256 + FIXED ( 14000 97440 ) N ;
    - u_box_store.g_bank[1].u_bank.u_macro fakeram7_256x256 + FIXED ( 57250 97440 ) N ;
    - u_box_store.g_bank[2].u_bank.u_macro fakeram7_256x256 + FIXED ( 104500 97440 ) FS ;
    - u_box_store.g_bank[3].u_bank.u_macro fakeram7_256x256 + FIXED ( 151750 90000 ) N ;
    - u_header_store.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 32400 40000 ) N ;
    - u_regs.u_req_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 60000 20250 ) N ;
    - u_apb.u_ack_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 95040 20250 ) N ;
    - u_apb.held_q SDFHx1_ASAP7_75t_L + PLACED ( 160000 20250 ) N ;
    - u_rst_core.u_stage1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 94000 20520 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 95064 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 94200 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 100 ) + FIXED ( 95016 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 0 ) ( 12 100 ) + FIXED ( 90000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 100080 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 189980 50016 ) N ;
    - in_kind + NET in_kind + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 61000 ) N ;
    - l1_valid + NET l1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 190080 50016 ) N ;
    - l1_ready + NET l1_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -100 -12 ) ( 0 12 ) + FIXED ( 190080 50400 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_regs.u_req_sync.stage1_q CLK ) ( u_rst_core.u_stage1 CLK ) ;
    - pclk ( PIN pclk ) ( u_apb.u_ack_sync.stage1_q CLK ) ( u_apb.held_q CLK ) ;
    - scan_en ( PIN scan_en ) ( u_regs.u_req_sync.stage1_q SE ) ( u_apb.u_ack_sync.stage1_q SE ) ( u_apb.held_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_apb.held_q SI ) ;
    - chain_0_1 ( u_apb.held_q QN ) ( u_regs.u_req_sync.stage1_q SI ) ;
    - chain_0_2 ( u_regs.u_req_sync.stage1_q QN ) ( u_apb.u_ack_sync.stage1_q SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_apb.u_ack_sync.stage1_q QN ) ;
    - in_valid ( PIN in_valid ) ( u_regs.u_req_sync.stage1_q D ) ;
    - l1_valid ( PIN l1_valid ) ;
    - in_kind ( PIN in_kind ) ;
END NETS
END DESIGN
