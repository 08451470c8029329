# Gozo-BRU scan shift mode (times in ps, loads in fF)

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
# The tester runs both clocks at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# The same as in functional mode: a BUFx2 on every input and 5 fF on every
# output.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock: chains 0 to 15 and the ingress and egress pins
# Every pin on the tester gets 2 ns each way, a fifth of the shift period.
set outside [at_mean_arrival clk]
set core_in [get_ports {in_valid in_kind in_slot* in_child* in_data* l1_ready
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {in_ready l1_valid l1_last l1_addr* l1_data*
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 2000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 2000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# APB clock: chain 16 and the APB pins
set outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[16]}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr scan_out[16]}]
set_input_delay {*}$outside -max 2000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 2000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# Resets
# rst_n and presetn stay asynchronous while the chains shift, so they keep
# the functional bound of one functional period of their own clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]

# Release is resolved by the two synchronizer stages, so removal and hold
# from the reset pins carry no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# No chain crosses between the clocks. The functional paths between them end
# on data inputs that scan_en deselects, and keep the functional bound of
# one core period so that the two clock trees need not be balanced.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]

# The functional data inputs are deselected while shifting, so hold between
# the two clocks is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
