# Kit at the slow and fast corners, figures and checks of the stages from
# the clock tree on

set corner_tags {slow SS fast FF}

proc read_kit_corners {} {
    global corner_tags
    read_kit_lefs
    define_corners {*}[dict keys $corner_tags]
    dict for {corner tag} $corner_tags {
        read_kit_libs $tag -corner $corner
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

# Extracts the routed layout, writes STAGE.spef and reads it back, and
# writes the stage's timing reports at each corner and its figures to
# STAGE.txt. EXTRA_FIGURES is a list of name and value pairs that the
# stage adds to its figures.
proc write_extracted_timing {stage {extra_figures {}}} {
    global platform_dir results_dir reports_dir corner_tags
    # One set of extraction rules serves both corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$stage.spef
    read_spef $results_dir/$stage.spef
    foreach corner [dict keys $corner_tags] {
        report_checks -scene $corner -path_delay max -group_path_count 10 -digits 1 > $reports_dir/${stage}_setup_$corner.txt
        report_checks -scene $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/${stage}_hold_$corner.txt
        report_check_types -scene $corner -max_slew -max_capacitance -max_fanout -violators \
            > $reports_dir/${stage}_design_rules_$corner.txt
    }
    write_clock_report $reports_dir/$stage.txt
    set report [open $reports_dir/$stage.txt a]
    foreach {name value} $extra_figures {
        puts $report "$name $value"
    }
    write_slack_figures $report
    close $report
}
