# Routing: signals on M2 to M7, repair at both corners on global routes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_kit_corners
read_db $results_dir/repair.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Register file pin access
# The kit's register file has its M4 supply stripes end 24 nm inside its
# west edge, in line with some of its pins. A via from M5 onto such a pin,
# with the patch that M4's minimum area needs, reaches the stripe. M5 is
# therefore kept off the pins' ends (from 12 nm inside the edge to where
# the M4 obstruction starts), so that every pin is reached along M4 from
# the west.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} { continue }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [expr {[$box xMin] + round([lindex $regfile_pin_keepout 0] * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round([lindex $regfile_pin_keepout 1] * $dbu)}] [$box yMax]
}

# Global route
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -verbose -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing

# Macro clock buffers, sized again on global routes
# The clock tree stage sizes each macro pin's buffer on placement estimates,
# and one bank's pin then came 6 ps early after routing in the first layout
# with the macro clock gates, which set the skew. Each buffer size is tried
# again on the global routes and the one that brings the macro pin nearest
# its target kept, before hold repair sees the macros' clocks.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set report [open $reports_dir/route_macro_clocks.txt w]
foreach iterm [macro_clock_iterms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set gate [driver_of [$iterm getNet]]
    set buffer [driver_of [[$gate findITerm CLK] getNet]]
    if {$buffer eq "" || ![string match macro_clock_* [$buffer getName]]} {
        stage_error "the clock gate of $name has no clock buffer of its own"
    }
    set launch [lindex [macro_neighbours $iterm] 0]
    set step [expr {max(1, [llength $launch] / $macro_clock_samples)}]
    set sampled {}
    for {set i 0} {$i < [llength $launch]} {incr i $step} { lappend sampled [lindex $launch $i] }
    set launch $sampled
    set target [expr {[mean_arrival $launch] - $macro_clock_advance}]
    set before [clock_arrival [get_pins $name]]
    set old_master [[$buffer getMaster] getName]
    set best [list [expr {abs($before - $target)}] $old_master]
    foreach master $macro_clock_buffers {
        if {$master eq $old_master} { continue }
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -global_routing
        set miss [expr {abs([clock_arrival [get_pins $name]] - $target)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -global_routing
    puts $report "$name through [$buffer getName]: $old_master [format %.1f $before] ps,\
        [lindex $best 1] [format %.1f [clock_arrival [get_pins $name]]] ps, target [format %.1f $target] ps"
}
close $report

repair_timing -setup -setup_margin 0
# Hold, once and here: only the ends that miss the margin get cells. With
# slack kept in hand at the ends that met it, run R25's repair here put 823
# cells on 296 missing ends.
repair_hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose -report_file_name $reports_dir/route_legality.txt
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report [open $reports_dir/route_global.txt w]
write_slack_figures $report
close $report

# Detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    write_db $results_dir/route_failed.odb
    stage_error "$violations routing violations are left, see $reports_dir/route_drc.rpt"
}

save_stage route
