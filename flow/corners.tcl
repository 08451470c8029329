# Kit at the slow and fast corners, figures and checks of the stages from
# the clock tree on

set corner_tags {slow SS fast FF}

proc read_kit_corners {} {
    global platform_dir vt_tags macro_masters corner_tags
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    define_corners {*}[dict keys $corner_tags]

    # The macros have a typical view only, which serves both corners
    dict for {corner tag} $corner_tags {
        foreach vt $vt_tags {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
        }
    }
}

# Slack figures of each corner for the stage reports, in ns
proc write_slack_figures {stream} {
    global corner_tags
    foreach corner [dict keys $corner_tags] {
        puts $stream "${corner}_setup_wns_ns [format %.4f [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]]"
        puts $stream "${corner}_setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max -scene $corner] / 1000.0}]]"
        puts $stream "${corner}_hold_wns_ns [format %.4f [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]]"
        puts $stream "${corner}_hold_tns_ns [format %.3f [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]]"
    }
}

# Markers of the router's checker on the whole layout, written to a report
proc routing_violations {file} {
    drt::check_drc -output_file $file
    set stream [open $file]
    set count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $count
}
