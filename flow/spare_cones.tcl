# Clearance of the spare clusters from the critical cones on the routed
# layout: the cones are taken as the placement stage takes them
# (spare_cone_cells), but from the final database (or an ECO's) at the slow
# corner with its extracted parasitics. Each cluster's box is measured to the
# nearest cone cell's centre, as the placement stage keeps it clear.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

read_kit_lefs
define_corners slow
read_kit_libs SS -corner slow
set stage $env(SPARE_CONES_STAGE)
set parasitics [read_stage_for_timing $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cone cells by class
set classes {}
set cone_cells [dict create]
foreach entry [spare_cone_cells] class {child_select union_exponent arrival_counter} {
    lassign $entry starts ends worst kept cells
    dict set cone_cells $class $cells
    lappend classes [list $class $kept [format %.1f $worst] [dict size $cells]]
}

# Cluster boxes from their cells' outlines
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(c\[0-9\]+)_" [$inst getName] -> tag]} { continue }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $tag]} {
        lassign [dict get $clusters $tag] x0 y0 x1 y1
        set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $tag $outline
}

set report [open $reports_dir/spare_cones.txt w]
puts $report "# spare clusters against the critical cones of $stage.odb ($parasitics, slow corner,\
    [get_property [get_clocks clk] period] ps), window $spare_cone_window ps, 50 paths an endpoint,\
    clearance $spare_cone_clearance um"
foreach item $classes {
    lassign $item class kept worst count
    puts $report "# class $class: $kept paths within the window of the worst ($worst ps), $count cells"
}
puts $report "cluster\tx_um\ty_um\tnearest_class\tnearest_cell\tdistance_um\tverdict"
set inside 0
foreach tag [lsort -dictionary [dict keys $clusters]] {
    lassign [dict get $clusters $tag] x0 y0 x1 y1
    set x0 [expr {$x0 / double($dbu)}]; set y0 [expr {$y0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]; set y1 [expr {$y1 / double($dbu)}]
    set best 1e9
    set best_class -
    set best_cell -
    dict for {class cells} $cone_cells {
        dict for {name centre} $cells {
            lassign $centre cx cy
            set dx [expr {max($x0 - $cx, $cx - $x1, 0.0)}]
            set dy [expr {max($y0 - $cy, $cy - $y1, 0.0)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best} {
                set best $distance
                set best_class $class
                set best_cell $name
            }
        }
    }
    set verdict [expr {$best < $spare_cone_clearance ? "inside" : "clear"}]
    if {$verdict eq "inside"} { incr inside }
    puts $report [format "%s\t%.1f\t%.1f\t%s\t%s\t%.1f\t%s" $tag [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
                      $best_class $best_cell $best $verdict]
}
puts $report "# $inside of [dict size $clusters] clusters within $spare_cone_clearance um of a cone cell"
close $report
puts "Spare cones: $inside of [dict size $clusters] clusters within $spare_cone_clearance um of a cone cell"
