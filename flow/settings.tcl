# Layout settings of the block bru, by stage

# Design and kit
set design_top bru
set site_name asap7sc7p5t
set vt_tags {L R SL}
set tap_master TAPCELL_ASAP7_75t_L
set bank_master fakeram7_256x256
set regfile_master fakeregfile_128x64
set macro_masters [list $bank_master $regfile_master]
# Repair may resize the scan flops (SDFH, any drive and Vt) but never
# bring in a negative-edge one. At 888 ps, synthesis' LVT choice for a
# union register cost the union-to-exponent path 76 ps of clock to output
# (run R39).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL* DFFASRHQN*}

# Floorplan
set target_utilization 0.56
set outline_step 8.64
set channel_min 14.0
set row_halo {0.54 0.54}
set tap_distance 25.0
set regfile_west_strip 32.4
set regfile_pin_room 3.0

# Pins
set side_pin_layers {M4 M6}
set side_pin_step 0.384
set side_pin_margin 4.0
set south_pin_layers {M5 M7}
set south_pin_step 0.768
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {width 0.12 pitch 2.16}
set m6_strap {width 0.288 pitch 8.64}
set m8_strap {width 0.544 pitch 8.64}
set m9_strap {width 1.2 pitch 8.64}
# M5 straps over each macro, per master. The register file is narrow (8.36 um)
# and is fed from its centre in the drop analysis, so it gets twice the
# straps of a bank; at a 2.16 um pitch its drop was 1.21%, the worst node.
set macro_m5_strap {fakeram7_256x256 {width 0.12 pitch 2.16} fakeregfile_128x64 {width 0.12 pitch 1.08}}
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
set supply_voltage 0.63
set ir_drop_limit 0.02
# the macros at full rate at the 1.125 GHz grade (9 and 2 mW at 941 ps, times 941/888)
set macro_power {fakeram7_256x256 9.54e-3 fakeregfile_128x64 2.12e-3}
set input_activity 0.1

# Scan
# The chains are stitched in the scan stage, after the clock tree; scan_in
# gets a buffer at its pin and scan_out an AND with scan_en and a buffer.
set core_chains 16
set apb_chain 16
set reset_sync_pattern {u_rst_core* u_rst_apb*}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
# Flops nearest the scan pins that each core chain takes first and last
set scan_inner_flops 16

# Placement
set place_density 0.66
set place_seed 1
# Setup slack that placement and the repair behind the tree aim for. At 15 ps
# the repair stage of run R25 reached +31 ps with 2,033 new buffers and the
# final layout came out at +21 ps; at 5 ps (run R27) the final layout had
# +27 ps with 1,332 new buffers and 800 fewer placed cells.
set setup_margin 5
set slvt_limit 32.0

# Spare cells
# Clusters go where late changes land: most at the register block, then the
# node writer, the arrival control and the ingress, with a sparse grid over
# the rest of the south band. Every cluster holds each kind (specification,
# Spare cells), and every input is tied low through the cluster's own tie
# cell. The register block's clusters hold more inverters and AO32, the
# kinds that ECO 1 and ECO 2 used most.
set spare_prefix spare_
set spare_kinds {
    inv INVx1_ASAP7_75t_L 5
    and4 AND4x1_ASAP7_75t_L 2
    or4 OR4x1_ASAP7_75t_L 2
    ao22 AO22x1_ASAP7_75t_L 2
    ao32 AO32x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
    hb HB4xp67_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
}
set spare_rich_kinds {inv 6 ao32 3}
set spare_ties {lo TIELOx1_ASAP7_75t_L hi TIEHIx1_ASAP7_75t_L}
set spare_grid {8 4}
# Unit, clusters, clock of their spare flops and mix (plain or rich). A
# unit's clusters take the points of a lattice about its median cell that lie
# nearest that cell.
set spare_dense_units {
    u_regs 10 clk rich
    u_node_writer 5 clk plain
    u_arrival 3 clk plain
    u_ingress 3 clk plain
    u_apb 1 pclk plain
}
set spare_unit_pitch {8.0 5.0}
set spare_reach 22.0
set spare_channel_reach 100.0
set spare_macro_margin 4.0
set spare_mouth_depth 12.0
set spare_cluster_gap 2.0
set spare_move_limit 15.0
# The child select, union-to-exponent and arrival counter cones, by start
# and end registers
set spare_cones {
    {stage_valid* stage_tag*} {g_lane*.u_lane.g_plane*.mag_q*}
    {u_union.union_q*} {u_exponent.*}
    {u_arrival.count_q*} {u_arrival.count_q*}
}
set spare_cone_clearance 2.0
set spare_cone_window 20.0
set spare_share_limit 2.0
# Placement keep-out about each cluster, from placement until fill, so that
# no cell that repair or the clock tree adds or moves later lands within the
# cone clearance of a cluster
set spare_keepout 2.0
# Spare flops farther than this from their leaf's flop, or beyond a leaf's
# quota, get a clock buffer; a cluster farther than this from every ungated
# flop of its clock gets no flop
set spare_stub_limit 30.0
set spare_leaf_quota 2
set spare_stub_buffer BUFx8_ASAP7_75t_SL

# Clock tree
set macro_clock_pins {fakeram7_256x256 {clk} fakeregfile_128x64 {rclk wclk}}
# The banks' and register file's clock pins come this far ahead of the mean
# arrival of the registers that launch into them. 40 ps put the earliest
# bank pin 65.1 ps ahead of the latest register at SS (run R66), over the
# 65 ps skew aimed for; 35 ps brought the registers' span to 60.0 ps
# (run R67)
set macro_clock_advance 35.0
set macro_clock_ps_per_um 1.0
set macro_clock_buffer_delay 20.0
# Each macro's clock gate, sized for the macro pin, sits this far from its
# clock pin and adds about this delay, which the choice of tree net counts
# with the buffer's
set macro_clock_gate_cell ICGx4_ASAP7_75t_SL
set macro_clock_gate_offset 1.0
set macro_clock_gate_delay 25.0
set macro_clock_tries 8
set macro_clock_samples 64
set macro_clock_passes 4
set macro_clock_tolerance 5.0
# Clock gates of the registers that capture the input pins, and how far ahead
# of the registers' mean arrival their registers are put
set port_gates {u_ingress.g_ext*.u_gate.u_icg}
set port_clock_advance 10.0
set macro_clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 50.0
# Hold slack that the hold repair aims for at FF and SS. Hold is repaired
# once, on global routes, and only at the ends that miss this margin
# (route stage).
set hold_margin 10.0

# Hold repair
# The kit's delay cells are barred with the rest of the xp cells above. Hold
# repair alone may use them: in a trial at the repair stage of run R24 they
# met the same 570 endpoints' hold with 300 cells where buffers took 745, at
# no more area (HB1 to HB4 are 0.216 to 0.378 um wide, BUFx2 and BUFx4 0.27
# and 0.378) and with setup slack unchanged. Setup repair and sizing keep
# away from them: they are slow by design.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_layer_adjustment 0.2
set regfile_pin_keepout {0.012 0.1}
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
