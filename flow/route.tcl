# Routing on M2 to M7, fill and the routed database

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
global_route -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports_dir/route_antennas.txt

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/route_legality.txt
check_supplies

save_stage route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/route_hold.txt
set report [open $reports_dir/route.txt w]
puts $report "setup_wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $report "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
puts $report "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack -min] / 1000.0}]]"
close $report
