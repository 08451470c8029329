# Synthesis of a metal-only ECO's change onto the spare kinds (gatesyn)

set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count 1

# Libraries, LVT first as in the block's synthesis
foreach vt {L R SL} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT]
    }
}

# Cells: the spare kinds, their ties, and the proxies that the ECO rules
# replace with spare kinds after mapping (two-input NAND and NOR among
# them, without which the mapper stops)
set_dont_use [get_lib_cells *]
unset_dont_use [concat $env(SPARE_MASTERS) $env(SPARE_PROXIES)]
set ties {}
foreach master $env(SPARE_MASTERS) {
    if {[string match TIEHI* $master]} { lappend ties -high [list $master H] }
    if {[string match TIELO* $master]} { lappend ties -low [list $master L] }
}
set_tie_cells {*}$ties
set_port_buffer -none

# Design
read_rtl -top $env(PATCH_TOP) $env(PATCH_RTL)
synthesize -effort high -goal area

report_cell_usage -flat > $env(PATCH_REPORT)
write_netlist -flat -noattr $env(PATCH_NETLIST)
