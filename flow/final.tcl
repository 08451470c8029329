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
# The spare clusters' keep-outs end here, so that fill closes the rows about
# them. They are the placement blockages one row tall, which the placement
# stage draws row by row about each cluster; the register file's pin strip,
# as tall as the register file, stays. Lifting only those that touch a spare
# left the keep-out rows above and below the clusters, and the segments
# beyond a tap, without fill: 27 n-wells reached no tap in run R66's layout
# (sign-off's LVS wells item on the metal-only rehearsal).
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {[$box yMax] - [$box yMin] == $row_height} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
set kept [llength [[ord::get_db_block] getBlockages]]
puts "Spare keep-outs lifted: $lifted, blockages kept: $kept"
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
write_extracted_timing final
