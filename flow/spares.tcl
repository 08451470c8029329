# Spare cells, sourced by the placement stage after global placement and
# repair and ahead of legalization

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep-outs
# The south band ends at the banks' lower edge. Above it lie the banks and
# the channels that carry their read buses, so no cluster goes there, nor
# into the channels' mouths just below.
set macro_boxes {}
set bank_spans {}
set band_top [um [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] getName] eq $bank_master} {
        set band_top [expr {min($band_top, [um [$box yMin]])}]
        lappend bank_spans [list [um [$box xMin]] [um [$box xMax]]]
    }
}
set bank_spans [lsort -real -index 0 $bank_spans]
set mouths {}
set west [um [$core xMin]]
foreach span $bank_spans {
    if {[lindex $span 0] > $west} { lappend mouths [list $west [lindex $span 0]] }
    set west [lindex $span 1]
}

# Cells of the critical cones, binned by 10 um for the clearance test
set cone_bins [dict create]
set cone_count 0
foreach class [spare_cone_cells] {
    lassign $class starts ends worst kept cells
    dict for {name centre} $cells {
        lassign $centre cx cy
        set key [expr {int($cx / 10)}],[expr {int($cy / 10)}]
        if {![dict exists $cone_bins $key $name]} { incr cone_count }
        dict set cone_bins $key $name $centre
    }
    puts "Spare cells: $kept paths from $starts to $ends within $spare_cone_window ps of the worst ([format %.1f $worst] ps)"
}
puts "Spare cells: $cone_count cells in the critical cones"

# Cluster contents
# Widest first, each into the shorter of two rows, so that the rows match.
set cluster_masters {}
foreach {kind master_name} $spare_ties {
    lappend cluster_masters [list $kind $master_name]
}
foreach {kind master_name count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster_masters [list ${kind}_$i $master_name]
    }
}
set layout {}
set rows_width {0 0}
foreach item [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
}}} $cluster_masters] {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stage_error "spare cells: no master $master_name"
    }
    set row [expr {[lindex $rows_width 0] <= [lindex $rows_width 1] ? 0 : 1}]
    lappend layout [list $name $master $row [lindex $rows_width $row]]
    lset rows_width $row [expr {[lindex $rows_width $row] + [$master getWidth]}]
}
set half_width [expr {[um [tcl::mathfunc::max {*}$rows_width]] / 2}]
set half_height [um $row_height]

# Clear test of a cluster's box about a centre
set placed_boxes {}
proc spare_clear {x y} {
    global macro_boxes band_top mouths cone_bins placed_boxes core half_width half_height
    global spare_macro_margin spare_mouth_depth spare_cone_clearance spare_cluster_gap
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set y0 [expr {$y - $half_height}]
    set y1 [expr {$y + $half_height}]
    if {$x0 < [um [$core xMin]] + 1.0 || $x1 > [um [$core xMax]] - 1.0} { return 0 }
    if {$y0 < [um [$core yMin]] + 1.0 || $y1 > $band_top - 1.0} { return 0 }
    set m $spare_macro_margin
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 - $m && $x0 < $bx1 + $m && $y1 > $by0 - $m && $y0 < $by1 + $m} { return 0 }
    }
    if {$y1 > $band_top - $spare_mouth_depth} {
        foreach mouth $mouths {
            lassign $mouth mx0 mx1
            if {$x1 > $mx0 - $m && $x0 < $mx1 + $m} { return 0 }
        }
    }
    set g $spare_cluster_gap
    foreach box $placed_boxes {
        lassign $box px0 py0 px1 py1
        if {$x1 > $px0 - $g && $x0 < $px1 + $g && $y1 > $py0 - $g && $y0 < $py1 + $g} { return 0 }
    }
    set c $spare_cone_clearance
    for {set bx [expr {int(($x0 - $c) / 10)}]} {$bx <= int(($x1 + $c) / 10)} {incr bx} {
        for {set by [expr {int(($y0 - $c) / 10)}]} {$by <= int(($y1 + $c) / 10)} {incr by} {
            if {![dict exists $cone_bins $bx,$by]} { continue }
            dict for {name position} [dict get $cone_bins $bx,$by] {
                lassign $position cx cy
                if {$cx > $x0 - $c && $cx < $x1 + $c && $cy > $y0 - $c && $cy < $y1 + $c} { return 0 }
            }
        }
    }
    return 1
}

# Offsets within the move limit, nearest first
set offsets {}
set limit [expr {int($spare_move_limit)}]
for {set dx -$limit} {$dx <= $limit} {incr dx} {
    for {set dy -$limit} {$dy <= $limit} {incr dy} {
        set d [expr {hypot($dx, $dy)}]
        if {$d <= $spare_move_limit} { lappend offsets [list $d $dx $dy] }
    }
}
set offsets [lsort -real -index 0 $offsets]

# Wanted places
# The grid's columns span the core and its rows the south band. The units
# that late changes touch most get more clusters, spread along the longer
# side of their cells' spread (10th to 90th percentile).
set wanted {}
lassign $spare_grid columns rows
set width [um [$core dx]]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend wanted [list grid clk [expr {[um [$core xMin]] + ($column + 0.5) * $width / $columns}] \
                            [expr {[um [$core yMin]] + ($row + 0.5) * ($band_top - [um [$core yMin]]) / $rows}]]
    }
}
foreach {unit count clock} $spare_dense_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} { continue }
        set box [$inst getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] == 0} {
        stage_error "spare cells: no cell of $unit"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set n [llength $xs]
    set mx [lindex $xs [expr {$n / 2}]]
    set my [lindex $ys [expr {$n / 2}]]
    set spread_x [expr {[lindex $xs [expr {$n * 9 / 10}]] - [lindex $xs [expr {$n / 10}]]}]
    set spread_y [expr {[lindex $ys [expr {$n * 9 / 10}]] - [lindex $ys [expr {$n / 10}]]}]
    for {set k 0} {$k < $count} {incr k} {
        set offset [expr {($k + 0.5) / $count - 0.5}]
        if {$spread_x >= $spread_y} {
            lappend wanted [list $unit $clock [expr {$mx + $offset * $spread_x}] $my]
        } else {
            lappend wanted [list $unit $clock $mx [expr {$my + $offset * $spread_y}]]
        }
    }
}

# Scan enable of the nearest chain flop, so that the spares hang on the
# enable's buffer tree rather than on its port
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] fx fy
        lappend scan_flops [list [um $fx] [um $fy] [[$inst findITerm SE] getNet]]
    }
}
proc nearest_enable {x y} {
    global scan_flops
    set best ""
    foreach flop $scan_flops {
        lassign $flop fx fy net
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
    }
    return [lindex $best 1]
}

# Clusters
set report [open $reports_dir/spares.txt w]
puts $report "# cluster origin clock wanted_x wanted_y x y moved_um"
set cluster 0
set spare_insts {}
foreach place $wanted {
    lassign $place origin clock wx wy
    set found ""
    foreach offset $offsets {
        lassign $offset d dx dy
        if {[spare_clear [expr {$wx + $dx}] [expr {$wy + $dy}]]} {
            set found [list [expr {$wx + $dx}] [expr {$wy + $dy}] $d]
            break
        }
    }
    if {$found eq ""} {
        stage_error "spare cells: no clear place within $spare_move_limit um of ([format %.1f $wx], [format %.1f $wy]) for a cluster ($origin)"
    }
    lassign $found x y moved
    lappend placed_boxes [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
    set tag [format %sc%02d $spare_prefix $cluster]
    puts $report [format "%s %s %s %.2f %.2f %.2f %.2f %.2f" $tag $origin $clock $wx $wy $x $y $moved]

    # Cells, ties first
    # The spare flop's clock pin waits on a net of its own, named after its
    # clock, for the scan stage to join it to the built tree (see there)
    set clock_net [odb::dbNet_create $block ${tag}_ck_$clock]
    set enable [nearest_enable $x $y]
    set ties [dict create]
    set left [expr {int(($x - $half_width) * $dbu)}]
    set bottom [expr {int($y * $dbu) - $row_height}]
    set bottom [expr {$bottom - $bottom % $row_height}]
    foreach item [lsort -index 0 -command {apply {{a b} {
        expr {[string length [lindex $a 0]] == 2 ? -1 : [string length [lindex $b 0]] == 2 ? 1 : 0}
    }}} $layout] {
        lassign $item name master row offset
        # Tie cells and their nets need names of their own, since a netlist
        # has one name space for both
        set inst [odb::dbInst_create $block $master ${tag}_[expr {$name in {lo hi} ? "tie$name" : $name}]]
        set px [expr {$left + $offset}]
        $inst setLocation [expr {$px - $px % $site_width}] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lappend spare_insts $inst
        if {$name in {lo hi}} {
            set net [odb::dbNet_create $block ${tag}_$name]
            [$inst findITerm [expr {$name eq "lo" ? "L" : "H"}]] connect $net
            dict set ties $name $net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $enable }
                SI { }
                default { $iterm connect [dict get $ties lo] }
            }
        }
    }
    dict for {name net} $ties {
        $net setDoNotTouch 1
    }
    incr cluster
}
close $report

# Spare flops stay free until they are stitched (see the scan stage)
foreach inst $spare_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Reach of every kind, by cell centres
# Cells above the band's top stand in the channels, where spares are barred.
set kind_points [dict create]
foreach inst $spare_insts {
    if {![regexp "^${spare_prefix}c\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+$" [$inst getName] -> kind]} { continue }
    lassign [$inst getLocation] px py
    dict lappend kind_points $kind [list [expr {[um $px] + [um [[$inst getMaster] getWidth]] / 2}] [expr {[um $py] + $half_height / 2}]]
}
set worst [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [string match ${spare_prefix}* [$inst getName]]} { continue }
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set region [expr {$cy < $band_top ? "band" : "channel"}]
    dict for {kind points} $kind_points {
        set nearest 1e9
        foreach point $points {
            set d [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
            if {$d < $nearest} { set nearest $d }
        }
        if {![dict exists $worst $region $kind] || $nearest > [lindex [dict get $worst $region $kind] 0]} {
            dict set worst $region $kind [list $nearest [$inst getName] $cx $cy]
        }
    }
}
set report [open $reports_dir/spares.txt a]
set misses {}
dict for {region kinds} $worst {
    set limit [expr {$region eq "band" ? $spare_reach : $spare_channel_reach}]
    dict for {kind figures} $kinds {
        lassign $figures distance name cx cy
        puts $report [format "reach %s %s %.2f um at (%.1f, %.1f)" $region $kind $distance $cx $cy]
        if {$distance > $limit} { lappend misses "$kind [format %.1f $distance] um from ([format %.1f $cx], [format %.1f $cy]) in the $region" }
    }
}
puts $report "clusters $cluster"
puts $report "cells [llength $spare_insts]"
close $report
if {[llength $misses] > 0} {
    stage_error "spare cells out of reach: [join $misses {; }]"
}
global_connect
puts "Spare cells: $cluster clusters, [llength $spare_insts] cells"
