# Setup repair at both corners behind the clock tree and the scan chains.
# Hold waits for the global routes (route stage): on placement estimates,
# with the tree's wires unrouted, run R25 padded paths here that the routed
# tree did not need (a pair-to-union path ended with 42 ps of hold slack
# after its 14 ps cell, so 28 ps without it).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_kit_corners
read_db $results_dir/scan.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Timing behind the tree
# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
check_constraints repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/repair_legality.txt
check_supplies

# Reports
estimate_parasitics -placement
foreach corner [dict keys $corner_tags] {
    report_clock_skew -scenes $corner > $reports_dir/repair_skew_$corner.txt
    report_checks -scene $corner -path_delay max -group_path_count 10 -digits 1 > $reports_dir/repair_setup_$corner.txt
    report_checks -scene $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/repair_hold_$corner.txt
}
write_clock_report $reports_dir/repair.txt
set report [open $reports_dir/repair.txt a]
write_slack_figures $report
close $report

save_stage repair
