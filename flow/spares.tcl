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

# Cluster contents, for each mix
# Widest first, each into the shorter of two rows, so that the rows match.
proc cluster_layout {counts} {
    global spare_ties spare_kinds
    set db [ord::get_db]
    set masters {}
    foreach {kind master_name} $spare_ties {
        lappend masters [list $kind $master_name]
    }
    foreach {kind master_name count} $spare_kinds {
        if {[dict exists $counts $kind]} { set count [dict get $counts $kind] }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [list ${kind}_$i $master_name]
        }
    }
    set layout {}
    set rows_width {0 0}
    foreach item [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $masters] {
        lassign $item name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            stage_error "spare cells: no master $master_name"
        }
        set row [expr {[lindex $rows_width 0] <= [lindex $rows_width 1] ? 0 : 1}]
        lappend layout [list $name $master $row [lindex $rows_width $row]]
        lset rows_width $row [expr {[lindex $rows_width $row] + [$master getWidth]}]
    }
    return [list $layout [expr {[um [tcl::mathfunc::max {*}$rows_width]] / 2}]]
}
# Each mix also without its flop, for clusters that no ungated leaf can clock
# on a short stub (see below)
set mixes [dict create]
foreach {mix counts} [list plain {} rich $spare_rich_kinds] {
    dict set mixes $mix [cluster_layout $counts]
    dict set mixes $mix-noflop [cluster_layout [dict merge $counts {flop 0}]]
}

# Rows, bottom first, and the fixed cells (taps) that a locked cluster must
# not cover, binned by 10 um
set row_list {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    lappend row_list [list $ry $rx [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
set fixed_bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} { continue }
    set box [$inst getBBox]
    set item [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    for {set bx [expr {int([lindex $item 0] / 10)}]} {$bx <= int([lindex $item 2] / 10)} {incr bx} {
        for {set by [expr {int([lindex $item 1] / 10)}]} {$by <= int([lindex $item 3] / 10)} {incr by} {
            dict lappend fixed_bins $bx,$by $item
        }
    }
}

# A cluster's two rows about a centre: the row below the centre and the one
# above, its left edge on a site
proc footprint {x y half_width} {
    global row_list dbu row_height site_width
    set target [expr {round($y * $dbu) - $row_height}]
    set index 0
    while {$index + 2 < [llength $row_list] && [lindex $row_list [expr {$index + 1}] 0] <= $target} { incr index }
    lassign [lindex $row_list $index] ry rx
    set left [expr {round(($x - $half_width) * $dbu)}]
    set left [expr {$rx + (($left - $rx) / $site_width) * $site_width}]
    set right [expr {$left + round(2 * $half_width * $dbu)}]
    return [list [expr {double($left) / $dbu}] [expr {double($ry) / $dbu}] [expr {double($right) / $dbu}] \
                [expr {double($ry + 2 * $row_height) / $dbu}] $left $index]
}

# Clear test of a cluster's footprint about a centre
set placed_boxes {}
proc spare_clear {x y half_width} {
    global macro_boxes band_top mouths cone_bins placed_boxes core fixed_bins
    global spare_macro_margin spare_mouth_depth spare_cone_clearance spare_cluster_gap
    lassign [footprint $x $y $half_width] x0 y0 x1 y1
    if {$x0 < [um [$core xMin]] + 1.0 || $x1 > [um [$core xMax]] - 1.0} { return 0 }
    if {$y0 < [um [$core yMin]] + 1.0 || $y1 > $band_top - 1.0} { return 0 }
    for {set bx [expr {int($x0 / 10)}]} {$bx <= int($x1 / 10)} {incr bx} {
        for {set by [expr {int($y0 / 10)}]} {$by <= int($y1 / 10)} {incr by} {
            if {![dict exists $fixed_bins $bx,$by]} { continue }
            foreach box [dict get $fixed_bins $bx,$by] {
                lassign $box fx0 fy0 fx1 fy1
                if {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1} { return 0 }
            }
        }
    }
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
# The grid's columns span the core and its rows the south band. Each unit
# where late changes land takes the points of a lattice about its median cell
# that lie nearest that cell, inside the band.
set wanted {}
lassign $spare_grid columns rows
set width [um [$core dx]]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend wanted [list grid clk plain [expr {[um [$core xMin]] + ($column + 0.5) * $width / $columns}] \
                            [expr {[um [$core yMin]] + ($row + 0.5) * ($band_top - [um [$core yMin]]) / $rows}]]
    }
}
lassign $spare_unit_pitch pitch_x pitch_y
foreach {unit count clock mix} $spare_dense_units {
    if {![dict exists $mixes $mix]} {
        stage_error "spare cells: $unit has mix $mix, not plain or rich"
    }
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
    set n [llength $xs]
    set mx [lindex [lsort -real $xs] [expr {$n / 2}]]
    set my [lindex [lsort -real $ys] [expr {$n / 2}]]
    set points {}
    set span [expr {int(ceil(sqrt($count))) + 2}]
    for {set i -$span} {$i <= $span} {incr i} {
        for {set j -$span} {$j <= $span} {incr j} {
            set px [expr {$mx + $i * $pitch_x}]
            set py [expr {$my + $j * $pitch_y}]
            if {$px < [um [$core xMin]] + 2.0 || $px > [um [$core xMax]] - 2.0} { continue }
            if {$py < [um [$core yMin]] + 2.0 || $py > $band_top - 2.0} { continue }
            lappend points [list [expr {hypot($px - $mx, $py - $my)}] $px $py]
        }
    }
    if {[llength $points] < $count} {
        stage_error "spare cells: $unit's lattice holds [llength $points] points in the band, not $count"
    }
    foreach point [lrange [lsort -real -index 0 $points] 0 [expr {$count - 1}]] {
        lappend wanted [list $unit $clock $mix [lindex $point 1] [lindex $point 2]]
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

# Ungated flops of each clock, by centre
# A spare flop joins the leaf of an ungated flop of its clock (scan stage).
# Where none lies within spare_stub_limit, it needed a clock buffer of its
# own and a stub of 35 to 87 um, and such flops were the latest sinks of the
# tree by up to 5.8 ps (runs R66 and R67). Such a cluster gets no flop.
set ungated_points [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    if {![ungated [$iterm getNet]]} { continue }
    set port [clock_port [$iterm getNet]]
    set box [$inst getBBox]
    dict lappend ungated_points $port [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc nearest_ungated {clock x y} {
    global ungated_points
    set best 1e9
    if {[dict exists $ungated_points $clock]} {
        foreach point [dict get $ungated_points $clock] {
            set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$d < $best} { set best $d }
        }
    }
    return $best
}
dict for {clock points} $ungated_points {
    puts "Spare cells: [llength $points] ungated flops on $clock"
}

# Clusters
set report [open $reports_dir/spares.txt w]
puts $report "# cluster origin clock mix wanted_x wanted_y x y moved_um ungated_flop_um"
set cluster 0
set spare_insts {}
foreach place $wanted {
    lassign $place origin clock mix wx wy
    lassign [dict get $mixes $mix] layout half_width
    set found ""
    foreach offset $offsets {
        lassign $offset d dx dy
        if {[spare_clear [expr {$wx + $dx}] [expr {$wy + $dy}] $half_width]} {
            set found [list [expr {$wx + $dx}] [expr {$wy + $dy}] $d]
            break
        }
    }
    if {$found eq ""} {
        stage_error "spare cells: no clear place within $spare_move_limit um of ([format %.1f $wx], [format %.1f $wy]) for a cluster ($origin)"
    }
    lassign $found x y moved
    # Without its flop the cluster is narrower and keeps the same centre, so
    # its footprint lies inside the one found clear
    set ungated_gap [nearest_ungated $clock $x $y]
    if {$ungated_gap > $spare_stub_limit} {
        set mix $mix-noflop
        lassign [dict get $mixes $mix] layout half_width
    }
    lassign [footprint $x $y $half_width] x0 y0 x1 y1 left bottom_row
    lappend placed_boxes [list $x0 $y0 $x1 $y1]
    set tag [format %sc%02d $spare_prefix $cluster]
    puts $report [format "%s %s %s %s %.2f %.2f %.2f %.2f %.2f %.2f" $tag $origin $clock $mix $wx $wy $x $y $moved $ungated_gap]

    # Cells, ties first
    # The spare flop's clock pin waits on a net of its own, named after its
    # clock, for the scan stage to join it to the built tree (see there)
    set clock_net [odb::dbNet_create $block ${tag}_ck_$clock]
    set enable [nearest_enable $x $y]
    set ties [dict create]
    foreach item [lsort -index 0 -command {apply {{a b} {
        expr {[string length [lindex $a 0]] == 2 ? -1 : [string length [lindex $b 0]] == 2 ? 1 : 0}
    }}} $layout] {
        lassign $item name master row offset
        # Tie cells and their nets need names of their own, since a netlist
        # has one name space for both
        set inst [odb::dbInst_create $block $master ${tag}_[expr {$name in {lo hi} ? "tie$name" : $name}]]
        lassign [lindex $row_list [expr {$bottom_row + $row}]] ry rx orient
        $inst setOrient $orient
        $inst setLocation [expr {$left + $offset}] $ry
        $inst setPlacementStatus LOCKED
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

# Keep-outs about the clusters, so that legalization here and every later
# stage keep other cells off them. The final stage lifts them before fill.
# The spares are locked in place from here.
set keepout [expr {round($spare_keepout * $dbu)}]
# The keep-out is drawn row by row over whole rows, leaving out the locked
# spares themselves and the fixed taps, which a blockage must not cover.
set blockages 0
foreach box $placed_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set kx0 [expr {$x0 - $keepout}]
    set kx1 [expr {$x1 + $keepout}]
    foreach entry $row_list {
        lassign $entry ry
        if {$ry + $row_height <= $y0 - $keepout || $ry >= $y1 + $keepout} { continue }
        set holes {}
        if {$ry >= $y0 && $ry < $y1} { lappend holes [list $x0 $x1] }
        set by [expr {int(($ry + $row_height / 2) / $dbu / 10)}]
        for {set bx [expr {int($kx0 / $dbu / 10)}]} {$bx <= int($kx1 / $dbu / 10)} {incr bx} {
            if {![dict exists $fixed_bins $bx,$by]} { continue }
            foreach box [dict get $fixed_bins $bx,$by] {
                lassign $box fx0 fy0 fx1 fy1
                set fx0 [expr {round($fx0 * $dbu)}]; set fx1 [expr {round($fx1 * $dbu)}]
                set fy0 [expr {round($fy0 * $dbu)}]; set fy1 [expr {round($fy1 * $dbu)}]
                if {$fy0 <= $ry && $fy1 >= $ry + $row_height && $fx1 > $kx0 && $fx0 < $kx1} {
                    lappend holes [list $fx0 $fx1]
                }
            }
        }
        set start $kx0
        foreach hole [lsort -integer -index 0 [lsort -unique $holes]] {
            lassign $hole hx0 hx1
            if {$hx0 > $start} {
                odb::dbBlockage_create $block $start $ry $hx0 [expr {$ry + $row_height}]
                incr blockages
            }
            set start [expr {max($start, $hx1)}]
        }
        if {$start < $kx1} {
            odb::dbBlockage_create $block $start $ry $kx1 [expr {$ry + $row_height}]
            incr blockages
        }
    }
}
puts "Spare cells: keep-outs of $spare_keepout um about [llength $placed_boxes] clusters, $blockages blockages"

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
    dict lappend kind_points $kind [list [expr {[um $px] + [um [[$inst getMaster] getWidth]] / 2}] [expr {[um $py] + [um $row_height] / 2}]]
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
        puts $report [format "reach %s %s %.2f um at (%.1f, %.1f)%s" $region $kind $distance $cx $cy \
            [expr {$kind eq "flop" ? " (not bound: flops only within $spare_stub_limit um of an ungated flop)" : ""}]]
        # Spare flops stand only where an ungated leaf can clock them, so
        # their reach is not bound
        if {$distance > $limit && $kind ne "flop"} { lappend misses "$kind [format %.1f $distance] um from ([format %.1f $cx], [format %.1f $cy]) in the $region" }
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
