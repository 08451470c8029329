# Gozo-BRU functional mode (times in ps, loads in fF)

# The core clock's period is the speed grade's: 888 ps at 1.125 GHz and
# 941 ps at 1.0625 GHz (the specification's speed grades). It comes from
# CLK_PERIOD_PS, which each sign-off configuration sets for its modes and the
# layout flow in its environment; constraints without it are refused rather
# than given a default.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is integer -strict $::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS (the core clock period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD_PS)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file macros have a typical view only, so they get
# twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Every neighbour (bounds unit, L1 write port, APB fabric, tester) is taken
# as a BUFx2 on our pin, and every output as 5 fF: a receiving buffer and
# about 20 um of M4 to M6 wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock: ingress from the bounds unit
set outside [at_mean_arrival clk]
set ingress [get_ports {in_valid in_kind in_slot* in_child* in_data*}]
set_input_delay {*}$outside -max 380 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 380 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Core clock: egress to L1
set egress [get_ports {l1_valid l1_last l1_addr* l1_data*}]
set_input_delay {*}$outside -max 470 [get_ports l1_ready]
set_input_delay {*}$outside -min 0 [get_ports l1_ready]
set_output_delay {*}$outside -max 470 $egress
set_output_delay {*}$outside -min 0 $egress

# APB clock
set outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$outside -max 1800 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 1800 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# Resets
# rst_n and presetn are asynchronous and feed only their reset synchronizers,
# so each is bounded to one period of its own clock instead of being timed
# against it. The bound also covers the assertion through the synchronizer's
# clear to in_ready, l1_valid and apb_ready.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]

# Release is resolved by the two synchronizer stages, so removal and hold
# from the reset pins carry no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every path between the clocks is a synchronizer input of the APB handshake
# (req, ack, the core reset) or data that the handshake holds while the
# synchronized req or ack qualifies it, and the crossing check of the
# sign-off holds each one to that structure. Each path is bounded to one core
# period, less than the two-stage synchronizer takes to pass the qualifier.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]

# A synchronizer takes a new level on one edge or the next, and held data
# stays stable for cycles around its qualifier, so hold between the two
# clocks is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan
# Chains 0 to 15 shift on clk and chain 16 on pclk. The budgets here only
# matter in the layout flow, which leaves scan_en free (SCAN_EN_FREE in its
# environment) so that the shift paths get hold repair and scan_en a buffer
# tree. Shift mode has its own constraints.
set outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 380 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 380 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 380 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 1800 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 1800 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]

if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]

    # With scan_en low the chain inputs carry no functional data, so they
    # are timed in shift mode alone. The scan outputs need no exception:
    # their gates hold them at 0 while scan_en is low.
    set_false_path -from [get_ports scan_in*]
} else {
    # In the layout's view scan_en is free and reaches every scan_out port
    # through the chains' output gates. In full scan it falls for each
    # capture and rises again, at the tester's pace: the tester strobes
    # scan_out in shift cycles, at least one shift period (10 ns, shift
    # mode) after scan_en has changed, and both sign-off modes hold it
    # constant. So the path gets the shift period less the tester's 2 ns at
    # each pin, not the functional budgets, against which it was the
    # layout's worst at -42.7 ps (run R39).
    set_max_delay 6000 -from [get_ports scan_en] -to [get_ports scan_out*]
}
