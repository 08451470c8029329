# Final database: antenna check, fill, supplies, and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_kit_corners
read_db $results_dir/route.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Antennas
# The kit has no antenna rules, so the check must find nothing.
set antennas [check_antennas -report_file $reports_dir/final_antennas.txt]
if {$antennas > 0} {
    stage_error "$antennas antenna violations, see $reports_dir/final_antennas.txt"
}

# Fill
# Every gap in the rows is filled and the taps stay, as the kit's DRC deck
# needs. Decaps can come close to wires, so the routing is checked again.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/final_legality.txt
check_supplies
set violations [routing_violations $reports_dir/final_drc.rpt]
if {$violations > 0} {
    stage_error "$violations routing violations after fill, see $reports_dir/final_drc.rpt"
}

save_stage final

# Timing on extracted wires
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
foreach corner [dict keys $corner_tags] {
    report_checks -scene $corner -path_delay max -group_path_count 10 -digits 1 > $reports_dir/final_setup_$corner.txt
    report_checks -scene $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/final_hold_$corner.txt
    report_check_types -scene $corner -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_design_rules_$corner.txt
}
write_clock_report $reports_dir/final.txt
set report [open $reports_dir/final.txt a]
write_slack_figures $report
close $report
