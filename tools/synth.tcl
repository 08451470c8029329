# Synthesis of the block at the slow corner (gatesyn)

set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

set_thread_count $env(SYNTH_THREADS)

# Libraries
# LVT first: it sets the units and is the base Vt. Macro views go last.
foreach vt {L R SL} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT]
    }
}
foreach macro $env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

# Cells
# Every register must have a scan twin: DFFHQx4 has none, and no scan flop
# has a set or clear. Scan flops and clock gates are only placed by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the source and keep their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# Units are kept as groups for their names only: logic is optimised across
# their borders and the netlist is written flat, each cell named by its unit.
set_keep_hierarchy -all -across
# A trial build sets the lane count; otherwise the RTL's default stands
set parameters {}
if {[info exists env(SYNTH_LANES)] && $env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$env(SYNTH_LANES)
}
read_rtl -top $env(DESIGN_TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The source's clock gates and synchronizer flops stay as placed
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ DFFASRHQN*"]

# SLVT twins count 8% larger, which holds them to about a sixth of the
# cells, well inside the specification's 32%.
set_layout_estimate -figures {leak_price 0.08}

# The inner stages guide the equivalence check
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_checks.txt
write_netlist -flat -paths $out/synth.v
