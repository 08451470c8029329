# Floorplan: outline, tracks, macros, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $env(NETLIST)
link_design $design_top
read_constraints $env(SDC_FILE)
check_constraints floorplan
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Macros by master
set banks {}
set regfiles {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] \
            $bank_master { lappend banks $inst } \
            $regfile_master { lappend regfiles $inst } \
            default { stage_error "unexpected macro [$inst getName] ([$master getName])" }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set ordered {}
foreach name [lsort -dictionary [lmap bank $banks {$bank getName}]] {
    lappend ordered [$block findInst $name]
}
set banks $ordered
if {[llength $banks] != 4 || [llength $regfiles] != 1} {
    stage_error "expected four banks and one register file, found [llength $banks] and [llength $regfiles]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# Synthesized cells by unit, named by the first level of their path
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set unit [lindex [split [$inst getName] .] 0]
    if {[string match _* $unit] || $unit eq [$inst getName]} { set unit top }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] count flops unit_area
    dict set units $unit [list [incr count] [incr flops $flop] [expr {$unit_area + $area}]]
}
set report [open $reports_dir/synth_units.txt w]
puts $report [format "%-16s %8s %8s %10s" unit cells flops area_um2]
set totals {0 0 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
    lassign [dict get $units $unit] count flops unit_area
    puts $report [format "%-16s %8d %8d %10.1f" [string map {\\ {}} $unit] $count $flops $unit_area]
    set totals [list [expr {[lindex $totals 0] + $count}] [expr {[lindex $totals 1] + $flops}] [expr {[lindex $totals 2] + $unit_area}]]
}
puts $report [format "%-16s %8d %8d %10.1f" total {*}$totals]
close $report

# Outline
# The core is the die: the banks sit flush with the north edge and the
# pins on the die edge. Both sides are multiples of the outline step, so
# every site, pitch and half pitch stays on grid in an MY copy.
# Of the outlines round the square root, the one nearest the target
# utilization is taken, the squarer one on a tie.
set used_area [expr {$cell_area + $macro_area}]
set core_area [expr {$used_area / $target_utilization}]
set width_min [expr {ceil(4 * ($bank_width + $channel_min) / $outline_step) * $outline_step}]
set height_min [expr {ceil(($bank_height + 2 * $channel_min) / $outline_step) * $outline_step}]
set side [expr {sqrt($core_area) / $outline_step}]
set best {}
foreach columns [list [expr {floor($side) - 1}] [expr {floor($side)}] [expr {ceil($side)}] [expr {ceil($side) + 1}]] {
    set candidate_width [expr {max($columns * $outline_step, $width_min)}]
    set rows_exact [expr {$core_area / $candidate_width / $outline_step}]
    foreach rows [list [expr {floor($rows_exact)}] [expr {ceil($rows_exact)}]] {
        set candidate_height [expr {max($rows * $outline_step, $height_min)}]
        set miss [expr {abs($used_area / ($candidate_width * $candidate_height) - $target_utilization)}]
        set skew [expr {abs(log($candidate_width / $candidate_height))}]
        set score [list [format %.3f $miss] $skew]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
            ([lindex $score 0] == [lindex $best 0] && $skew < [lindex $best 1])} {
            set best [list {*}$score $candidate_width $candidate_height]
        }
    }
}
set width [lindex $best 2]
set height [lindex $best 3]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site_name

# Tracks
# Vertical tracks of M5, M7 and M9 lie half a pitch from the origin, so that
# the track grid is symmetric about the centre line.
source $platform_dir/openRoad/make_tracks.tcl
set tech [ord::get_db_tech]
foreach name {M5 M7 M9} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set y_offset [um [lindex [$grid getGridPatternY 0] 0]]
    set y_pitch [um [lindex [$grid getGridPatternY 0] 2]]
    set x_pitch [um [lindex [$grid getGridPatternX 0] 2]]
    odb::dbTrackGrid_destroy $grid
    make_tracks $name -x_offset [expr {$x_pitch / 2}] -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Banks
# One row along the north edge, each R0 with its pins on the west edge
# facing a channel. Bank j and the channel to its west form slice j.
set channel [expr {($width - 4 * $bank_width) / 4}]
set bank_y [expr {$height - $bank_height}]
set slice 0
foreach bank $banks {
    set x [expr {($slice + 1) * $channel + $slice * $bank_width}]
    $bank setOrient R0
    $bank setLocation [dbu $x] [dbu $bank_y]
    $bank setPlacementStatus FIRM
    incr slice
}

# Register file
# West of the south band, beside the arrival control, pins facing west.
set regfile [lindex $regfiles 0]
set regfile_height [um [[$regfile getMaster] getHeight]]
set regfile_y [expr {round(($bank_y - $regfile_height) / 2 / 0.048) * 0.048}]
$regfile setOrient R0
$regfile setLocation [dbu $regfile_west_strip] [dbu $regfile_y]
$regfile setPlacementStatus FIRM

# Macro checks
set macros [concat $banks $regfiles]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $width] || [$box yMax] > [dbu $height]} {
        stage_error "macro $name lies outside the die"
    }
    if {[$macro getOrient] ne "R0"} {
        stage_error "macro $name is not R0"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stage_error "macros $name and [$other getName] overlap"
        }
    }
}
set west_edge 0
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box yMax] != [dbu $height]} {
        stage_error "bank [$bank getName] is not flush with the north edge"
    }
    if {[um [expr {[$box xMin] - $west_edge}]] < $channel_min} {
        stage_error "channel west of bank [$bank getName] is narrower than $channel_min um"
    }
    set west_edge [$box xMax]
}
set east_strip [um [expr {[dbu $width] - $west_edge}]]
if {$east_strip > 0.001 && $east_strip < $channel_min} {
    stage_error "strip east of the last bank is $east_strip um"
}
set box [$regfile getBBox]
foreach strip [list [um [$box xMin]] [um [$box yMin]] [expr {$bank_y - [um [$box yMax]]}]] {
    if {$strip < $channel_min} {
        stage_error "strip of $strip um beside the register file"
    }
}

# Taps
# The stock insertion drops channel rows beside a macro, so every row piece
# that holds no tap gets taps at its ends and at the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} { continue }
    set site_width [[$row getSite] getWidth]
    set step [expr {max(1, int([dbu $tap_distance] / $site_width)) * $site_width}]
    set places {}
    for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $step} { lappend places $x }
    set last [expr {[$box xMax] - $tap_width}]
    if {$last >= [$box xMin] && [lindex $places end] != $last} { lappend places $last }
    foreach x $places {
        set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIXED
        incr added
    }
}
puts "Taps added in channel rows: $added"

# The register file's 200 pins sit on its west edge within 34 um. A strip
# kept free of cells in front of them, outside the row ends' taps, gives
# the router room to fan out.
set box [$regfile getBBox]
set strip_east [expr {[$box xMin] - [dbu [lindex $row_halo 0]] - $tap_width}]
odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $regfile_pin_room]}] [$box yMin] $strip_east [$box yMax]


# Pins
# West and east pins share one set of slots in a band below the banks,
# alternating M4 and M6, so that both orientations show the same track map.
# The east edge takes every slot, the west edge an even spread of them.
proc bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set east_pins [concat [bits l1_data*] [bits l1_addr*] [bits l1_last] [bits l1_valid] [bits l1_ready]]
set west_pins [concat [bits in_data*] [bits in_slot*] [bits in_child*] [bits in_kind] [bits in_valid] [bits in_ready]]
set slots [llength $east_pins]
set pairs [expr {ceil($slots / 2.0)}]
set side_pin_step [expr {min($side_pin_step, floor(($bank_y - 2 * $side_pin_margin) / $pairs / 0.192) * 0.192)}]
if {$side_pin_step < 0.192} {
    stage_error "the south band is too low for $slots side pin slots"
}
set band [expr {$pairs * $side_pin_step}]
set band_base [expr {round(($bank_y - $band) / 2 / 0.192) * 0.192}]
set slot_y {}
for {set slot 0} {$slot < $slots} {incr slot} {
    set layer [lindex $side_pin_layers [expr {$slot % 2}]]
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    set offset [um [lindex [$tracks getGridPatternY 0] 0]]
    set pitch [um [lindex [$tracks getGridPatternY 0] 2]]
    set y [expr {$band_base + ($slot / 2) * $side_pin_step + ($slot % 2) * $side_pin_step / 2}]
    set y [expr {$offset + ceil(($y - $offset) / $pitch - 1e-6) * $pitch}]
    lappend slot_y [list $layer $y]
}
foreach pin $east_pins place $slot_y {
    place_pin -pin_name $pin -layer [lindex $place 0] -location "$width [lindex $place 1]" -force_to_die_boundary
}
set west_count [llength $west_pins]
for {set i 0} {$i < $west_count} {incr i} {
    set place [lindex $slot_y [expr {int(($i + 0.5) * $slots / $west_count)}]]
    place_pin -pin_name [lindex $west_pins $i] -layer [lindex $place 0] -location "0 [lindex $place 1]" -force_to_die_boundary
}
if {$bank_y - [lindex $slot_y end 1] < $side_pin_margin} {
    stage_error "side pin band reaches the banks"
}

# South pins lie in pairs mirrored about the centre line, alternating M5
# and M7 on tracks that are themselves symmetric. The clocks take the middle.
set south_west [concat [bits scan_in*] [bits scan_en] [bits apb_addr*] [bits apb_sel] [bits apb_enable] [bits apb_write]]
set wdata [bits apb_wdata*]
set south_west [concat $south_west [lrange $wdata 0 24] [bits presetn] [bits pclk]]
set south_east [concat [bits clk] [bits rst_n] [lrange $wdata 25 end] [bits apb_rdata*] [bits apb_ready] [bits apb_slverr] [bits scan_out*]]
if {[llength $south_west] != [llength $south_east]} {
    stage_error "south pins are not paired: [llength $south_west] west of the centre, [llength $south_east] east"
}
set centre [expr {$width / 2}]
set pairs [llength $south_east]
for {set j 0} {$j < $pairs} {incr j} {
    set layer [lindex $south_pin_layers [expr {$j % 2}]]
    set pattern [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0]
    set pitch [um [lindex $pattern 2]]
    # The centre line falls on a track or halfway between two, by the layer's
    # pitch and the width: the nearest pair of tracks then lies a pitch or
    # half a pitch from it.
    set phase [expr {round(fmod([dbu $centre] - [lindex $pattern 0], [lindex $pattern 2]))}]
    set first [expr {$phase == 0 ? $pitch : [um [expr {[lindex $pattern 2] - $phase}]]}]
    set distance [expr {$first + ($j / 2) * $south_pin_step + ($j % 2) * $south_pin_step / 2}]
    set distance [expr {$first + round(($distance - $first) / $pitch) * $pitch}]
    place_pin -pin_name [lindex $south_west end-$j] -layer $layer -location "[expr {$centre - $distance}] 0" -force_to_die_boundary
    place_pin -pin_name [lindex $south_east $j] -layer $layer -location "[expr {$centre + $distance}] 0" -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
    stage_error "ports without a pin: $unplaced"
}

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Report
set cell_area_now 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set cell_area_now [expr {$cell_area_now + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set report [open $reports_dir/floorplan.txt w]
puts $report "die_um [format %.2f $width] x [format %.2f $height]"
puts $report "core_um [format %.2f $width] x [format %.2f $height]"
puts $report "synthesized_cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "starting_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]"
puts $report "utilization_after_scan_and_taps_pct [format %.1f [expr {100 * ($cell_area_now + $macro_area) / ($width * $height)}]]"
puts $report "channel_um [format %.3f $channel]"
foreach macro $macros {
    puts $report "macro [$macro getName] [[$macro getMaster] getName] [format %.3f [um [[$macro getBBox] xMin]]] [format %.3f [um [[$macro getBBox] yMin]]] [$macro getOrient]"
}
close $report

save_stage floorplan
