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
# them. They are the placement blockages that touch a spare; the register
# file's pin strip stays.
set spare_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set box [$inst getBBox]
        lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [[$blockage getBBox] getBox]
    foreach spare $spare_boxes {
        lassign $spare x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            odb::dbBlockage_destroy $blockage
            incr lifted
            break
        }
    }
}
puts "Spare keep-outs lifted: $lifted"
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
