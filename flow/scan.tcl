# Scan chains ordered on the built clock tree: chains 0 to 15 on clk,
# chain 16 on pclk
#
# The chains are stitched after the tree and before timing repair, so that
# neighbours in a chain hang on one leaf of the tree wherever they can. A
# link between two leaves has to absorb their skew, the derate on the clock
# path that they do not share and the hold uncertainty, and then needs hold
# buffers; a link inside a leaf does not.
#
# Order: each core chain takes a sector of the die around the scan pins,
# which lie together at the middle of the south edge, and runs out from the
# pins along its western half and back along its eastern half. Within a
# half, the flops are taken gate group by gate group, each group's leaves in
# turn and each leaf's flops together, all in the order of the walk. The
# sectors are cut by flop count, so that the chains are balanced to within
# one flop, and the flops nearest the pins are shared out first, so that
# each chain starts and ends near them. Chain 16 does the same over the pclk
# flops alone.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Nothing here is timed, but the legalization at the end reads the kit's
# views and the routing layers as every stage does: without them the new
# port cells land elsewhere, so they stay.
read_kit_corners
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }
proc centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare flops' clocks
# Each spare flop joins the leaf of the nearest ungated flop of its clock.
# Behind a clock gate its state would hold while the gate is closed, and the
# sign-off's equivalence check could not decide such an extra register (45
# undecided in run R48's trial); ungated, its tied data makes it constant.
# Hung on the root before the tree, the spare flops took leaves of their own
# and the hold repair needed 680 cells in place of 314 (run R49), so they
# join the built tree here, where the scan order keeps them with that leaf.
set ungated_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![ungated $net]} { continue }
    set port [clock_port $net]
    if {![dict exists $ungated_flops $port]} { continue }
    dict lappend ungated_flops $port [list {*}[centre $inst] $net [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
}
set leaf_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    set waiting [$iterm getNet]
    if {$waiting eq "NULL" || ![regexp {_ck_(clk|pclk)$} [$waiting getName] -> clock]} {
        stage_error "spare flop [$inst getName] has no clock to join"
    }
    set best ""
    set best_free ""
    foreach flop [dict get $ungated_flops $clock] {
        set gap [distance [centre $inst] [lrange $flop 0 1]]
        set candidate [list $gap [lindex $flop 2] [list [um [lindex $flop 3]] [um [lindex $flop 4]]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best $candidate
        }
        set taken [expr {[dict exists $leaf_spares [[lindex $flop 2] getName]] ? [dict get $leaf_spares [[lindex $flop 2] getName]] : 0}]
        if {$taken < $spare_leaf_quota && ($best_free eq "" || $gap < [lindex $best_free 0])} {
            set best_free $candidate
        }
    }
    if {$best eq ""} {
        stage_error "no ungated flop on $clock for spare flop [$inst getName]"
    }
    $iterm disconnect
    odb::dbNet_destroy $waiting
    # A leaf takes at most spare_leaf_quota spare flops on plain stubs. With
    # no quota, 12 spare flops and their stubs loaded one leaf of the
    # register block, whose flops then came last on the tree (run R61).
    if {$best_free ne "" && [lindex $best_free 0] <= $spare_stub_limit} {
        lassign $best_free gap leaf anchor
        dict incr leaf_spares [$leaf getName]
        $iterm connect $leaf
        puts "Spare flop [$inst getName] on [$leaf getName], [format %.1f $gap] um from its flop"
        continue
    }
    lassign $best gap leaf anchor

    # A long stub slows the leaf and breaks the clock slew limit at the
    # spare flop (64.5 ps against 60 at TT in run R50), so it gets a
    # clock buffer of its own beside the leaf's flop. The buffer takes the
    # leaf buffer's input, so that it stands in for the leaf buffer's stage:
    # fed from the leaf itself it made the spare flops the latest sinks of
    # the tree (82 ps of register spread at SS).
    set parent $leaf
    foreach item [$leaf getITerms] {
        if {[$item isOutputSignal] && [regexp {^(BUF|CKINV)} [[[$item getInst] getMaster] getName]]} {
            set parent [[[$item getInst] findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_stub_buffer] clkbuf_[$inst getName]]
    set stub [odb::dbNet_create $block clknet_[$inst getName]]
    $stub setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $stub
    $iterm connect $stub
    lassign $anchor ax ay
    $buffer setLocation [expr {int($ax * [$block getDbUnitsPerMicron])}] [expr {int($ay * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    puts "Spare flop [$inst getName] on [$leaf getName] through a buffer, [format %.1f $gap] um from its flop"
}

# Leaves that took spare flops
# The tree was built and sized without them, and with two spare flops and
# their stubs on it a leaf came up to 44 ps in its last stage, and the
# register block's handshake flops on such leaves were the latest registers
# of the tree (run R62). Each such leaf buffer
# moves up one size of the tree's buffers.
dict for {name count} $leaf_spares {
    set net [$block findNet $name]
    foreach item [$net getITerms] {
        if {![$item isOutputSignal]} { continue }
        set driver [$item getInst]
        set index [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
        if {$index >= 0 && $index + 1 < [llength $clock_buffers]} {
            set master [lindex $clock_buffers [expr {$index + 1}]]
            $driver swapMaster [[ord::get_db] findMaster $master]
            puts "Spare flops: [$driver getName] on $name, with $count spare flops, to $master"
        }
    }
}

# Flops of each clock
proc is_sequential {master_name} { return [regexp {^(SDFH|DFF)} $master_name] }
set flops [dict create clk {} pclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_sequential $master_name]} { continue }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} {
        stage_error "flop [$inst getName] is clocked from '$port'"
    }
    dict set domain_of [$inst getName] $port
    if {[string match SDFH* $master_name]} {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            stage_error "[$inst getName]/SI is already connected: the chains are stitched here only"
        }
        dict lappend flops $port $inst
    }
}

# A flop whose data comes from the other clock domain within a few gates is
# a synchronizer's first stage, or data that a handshake holds. Neither may
# end a chain, where the crossing check would see it drive a port.
proc source_flops {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_sequential [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[source_flops [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
set first_stages [dict create]
foreach port {clk pclk} {
    foreach inst [dict get $flops $port] {
        foreach name [source_flops [[$inst findITerm D] getNet] 4] {
            if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $port} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
}
puts "Flops that take data from the other clock: [dict size $first_stages]"

# Scan pins, and the point that the chains start from and return to
set pins [dict create]
set sum_x 0.0
set sum_y 0.0
for {set index 0} {$index <= $apb_chain} {incr index} {
    foreach side {in out} {
        set bterm [$block findBTerm "scan_${side}\[$index\]"]
        if {$bterm eq "NULL"} {
            stage_error "no port scan_${side}\[$index\]"
        }
        set place [centre $bterm]
        dict set pins $side $index $place
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
}
set count [expr {2 * ($apb_chain + 1)}]
set origin [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Each flop with its leaf, gate group, angle and radius about the origin
proc flop_record {inst} {
    global origin
    lassign [centre $inst] x y
    set dx [expr {$x - [lindex $origin 0]}]
    set dy [expr {$y - [lindex $origin 1]}]
    set leaf [[$inst findITerm CLK] getNet]
    return [dict create inst $inst angle [expr {atan2($dy, $dx)}] radius [expr {hypot($dx, $dy)}] \
        leaf [$leaf getName] gate [gate_of $leaf]]
}

# Mean of a key over records
proc mean_of {records key} {
    set sum 0.0
    foreach record $records { set sum [expr {$sum + [dict get $record $key]}] }
    return [expr {$sum / max(1, [llength $records])}]
}

# Sectors: the flops sorted by the angle of their leaf (each leaf's flops
# together, by their own angle within it), then cut into the given counts
proc sectors {records counts} {
    set by_leaf [dict create]
    foreach record $records { dict lappend by_leaf [dict get $record leaf] $record }
    set leaves {}
    dict for {leaf members} $by_leaf {
        set keyed [lmap record $members {list [dict get $record angle] $record}]
        lappend leaves [list [mean_of $members angle] [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]]
    }
    set sequence {}
    foreach leaf [lsort -real -index 0 $leaves] { lappend sequence {*}[lindex $leaf 1] }
    set result {}
    set first 0
    foreach count $counts {
        lappend result [lrange $sequence $first [expr {$first + $count - 1}]]
        incr first $count
    }
    return $result
}

# Counts that split a total into equal parts, to within one
proc equal_counts {total parts} {
    set counts {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend counts [expr {($part + 1) * $total / $parts - $part * $total / $parts}]
    }
    return $counts
}

# One leg of a walk, in the order of KEY: gate group by gate group, in the
# order of each group's mean key; within a group leaf by leaf, and within a
# leaf flop by flop
proc leg {records key} {
    set groups [dict create]
    foreach record $records { dict lappend groups [dict get $record gate] $record }
    set ranked {}
    dict for {gate members} $groups { lappend ranked [list [mean_of $members $key] $members] }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        set leaves [dict create]
        foreach record [lindex $group 1] { dict lappend leaves [dict get $record leaf] $record }
        set leaf_ranked {}
        dict for {leaf members} $leaves { lappend leaf_ranked [list [mean_of $members $key] $members] }
        foreach leaf [lsort -real -index 0 $leaf_ranked] {
            set members [lmap record [lindex $leaf 1] {list [dict get $record $key] $record}]
            foreach item [lsort -real -index 0 $members] { lappend order [lindex $item 1] }
        }
    }
    return $order
}

# Halves of a set of flops, split at their median angle: the west half
# (larger angles, where scan_in lies) and the east half. Each record gets
# the key 'out', its radius, and 'back', the radius counted down.
proc halves {records} {
    if {[llength $records] == 0} { return {{} {}} }
    set angles [lsort -real [lmap record $records {dict get $record angle}]]
    set middle [lindex $angles [expr {[llength $angles] / 2}]]
    set west {}
    set east {}
    foreach record $records {
        set radius [dict get $record radius]
        set record [dict merge $record [dict create out $radius back [expr {-$radius}]]]
        if {[dict get $record angle] >= $middle} { lappend west $record } else { lappend east $record }
    }
    return [list $west $east]
}

# The walk of one chain: out from the pins along the west half of its inner
# part and then of its outer part, back along the east half of the outer
# part and then of the inner part
proc walk {inner outer} {
    lassign [halves $inner] inner_west inner_east
    lassign [halves $outer] outer_west outer_east
    return [concat [leg $inner_west out] [leg $outer_west out] [leg $outer_east back] [leg $inner_east back]]
}

# Core chains: the sectors from east to west go to the chains whose pins lie
# from east to west. The flops nearest the pins form an inner part, cut into
# sectors of its own, so that every chain starts and ends near the pins;
# the rest is cut so that the chains are balanced to within one flop.
set chain_order {}
for {set index 0} {$index < $core_chains} {incr index} {
    set mean_x [expr {([lindex [dict get $pins in $index] 0] + [lindex [dict get $pins out $index] 0]) / 2}]
    lappend chain_order [list $mean_x $index]
}
set chain_order [lmap item [lsort -real -decreasing -index 0 $chain_order] {lindex $item 1}]

set records [lmap inst [dict get $flops clk] {flop_record $inst}]
set by_radius [lmap item [lsort -real -index 0 [lmap record $records {list [dict get $record radius] $record}]] {lindex $item 1}]
set inner_total [expr {min([llength $records], $core_chains * $scan_inner_flops)}]
set inner_counts [equal_counts $inner_total $core_chains]
set inner_sectors [sectors [lrange $by_radius 0 [expr {$inner_total - 1}]] $inner_counts]
set outer_counts [lmap total [equal_counts [llength $records] $core_chains] inner $inner_counts {expr {$total - $inner}}]
set outer_sectors [sectors [lrange $by_radius $inner_total end] $outer_counts]
set chains [dict create]
foreach inner $inner_sectors outer $outer_sectors index $chain_order {
    dict set chains $index [walk $inner $outer]
}

# Ends by the pins
# A chain's scan_in pin lies about 39 um west of its scan_out pin, and a
# sector west of the origin ended its chain up to 67 um from scan_out (R42's
# layout, caught by CI's floorplan check). So each chain's last flop is the
# one nearest its scan_out, and its first the one nearest its scan_in, taken
# from any core chain's inner positions: a flop taken from another chain
# trades places with the one it replaces, so the lengths stay. A
# synchronizer first stage never ends a chain (see below), nor does a spare
# flop, whose use by an ECO would change a port's path.
set ends [dict create]
foreach index [lsort -integer [dict keys $chains]] {
    foreach {side position} {out end in 0} {
        set place [dict get $pins $side $index]
        set best ""
        foreach other [dict keys $chains] {
            set order [dict get $chains $other]
            for {set i 0} {$i < [llength $order]} {incr i} {
                set inst [dict get [lindex $order $i] inst]
                set name [$inst getName]
                if {[dict exists $ends $name]} { continue }
                if {$other != $index && ($i == 0 || $i == [llength $order] - 1)} { continue }
                if {$side eq "out" && [dict exists $first_stages $name]} { continue }
                if {[string match ${::spare_prefix}* $name]} { continue }
                set gap [distance [centre $inst] $place]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $other $i] }
            }
        }
        if {$best eq ""} { stage_error "no flop to end scan chain $index at scan_$side" }
        lassign $best gap other i
        set own [dict get $chains $index]
        set at [expr {$position eq "end" ? [llength $own] - 1 : 0}]
        if {$other == $index} {
            set record [lindex $own $i]
            set own [lreplace $own $i $i]
            set own [expr {$position eq "end" ? [concat $own [list $record]] : [concat [list $record] $own]}]
        } else {
            set donor [dict get $chains $other]
            set record [lindex $donor $i]
            set donor [lreplace $donor $i $i [lindex $own $at]]
            set own [lreplace $own $at $at $record]
            dict set chains $other $donor
        }
        dict set chains $index $own
        dict set ends [[dict get $record inst] getName] 1
    }
}
set pclk_records [lmap inst [dict get $flops pclk] {flop_record $inst}]
dict set chains $apb_chain [walk {} $pclk_records]

# Balance of the core chains
set lengths [lmap index [lsort -integer [dict keys $chains]] {
    if {$index == $apb_chain} { continue }
    llength [dict get $chains $index]
}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    stage_error "core chains are not balanced to within one flop: $lengths"
}

# Wiring
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Removes the buffers and tie cells that drive a net nothing reads
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} { return }
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} { return }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# A new cell at a port's pin, on the core's edge row
proc place_at_pin {inst bterm} {
    global block
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
}

set db [ord::get_db]
set buffer_master [$db findMaster $scan_port_buffer]
set gate_master [$db findMaster $scan_out_gate]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$buffer_master eq "NULL" || $gate_master eq "NULL" || $scan_en_net eq "NULL"} {
    stage_error "no $scan_port_buffer or $scan_out_gate master, or no scan_en net"
}

set list_file [open $results_dir/scan_chains.txt w]
puts $list_file "# Written by the layout's scan stage from the clock tree's leaves"
puts $list_file "# chain\tclock\tposition\tinstance (scan_in feeds position 0, each flop inverts, the last drives scan_out)"
set report [open $reports_dir/scan.txt w]
set link_classes [dict create same_leaf 0 same_gate 0 ungated 0 different_gates 0]
set wire_total 0.0
foreach index [lsort -integer [dict keys $chains]] {
    set chain [lmap record [dict get $chains $index] {dict get $record inst}]
    set clock [expr {$index < $core_chains ? "clk" : "pclk"}]
    if {[llength $chain] == 0} {
        stage_error "scan chain $index is empty"
    }

    # Keep synchronizer first stages off the end: the last flop that is
    # none moves to the end
    set end [expr {[llength $chain] - 1}]
    set position $end
    while {$position >= 0 && [dict exists $first_stages [[lindex $chain $position] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        stage_error "scan chain $index holds only synchronizer first stages"
    }
    if {$position != $end} {
        set moved [lindex $chain $position]
        set chain [concat [lreplace $chain $position $position] [list $moved]]
    }

    # scan_in, through a buffer at its pin
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        stage_error "scan_in\[$index\] already drives [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    place_at_pin $buffer $scan_in
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm Y] connect $net

    # The flops
    set position 0
    set previous ""
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
            dict incr link_classes [link_class $previous $inst]
            set wire_total [expr {$wire_total + [distance [centre $previous] [centre $inst]]}]
        }
        set net [output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
        puts $list_file "$index\t$clock\t$position\t[$inst getName]"
        set previous $inst
        incr position
    }

    # The RTL ties scan_out low: drop the tie and its buffer, and drive the
    # port from the chain through an AND with scan_en and a buffer, both at
    # its pin (every port has a buffer between it and the logic). The chain
    # ends on flops without reset, so the gate keeps scan_out at 0, as in
    # the RTL, outside shift mode.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    place_at_pin $gate $scan_out
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated_net
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    place_at_pin $out_buffer $scan_out
    [$out_buffer findITerm A] connect $gated_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$out_buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    set start [distance [dict get $pins in $index] [centre [lindex $chain 0]]]
    set finish [distance [centre [lindex $chain end]] [dict get $pins out $index]]
    puts $report "chain_${index} clock $clock flops [llength $chain] scan_in_to_first_um [format %.1f $start] last_to_scan_out_um [format %.1f $finish]"
    puts "Scan chain $index on $clock: [llength $chain] flops, [format %.1f $start] um from scan_in, [format %.1f $finish] um to scan_out"
}
close $list_file
dict for {class count} $link_classes { puts $report "links_$class $count" }
puts $report "link_length_total_um [format %.0f $wire_total]"
close $report

# Supplies of the new cells, and their places
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports_dir/scan_legality.txt
check_supplies
# Spare flops
# They join the chains like any other flop. Once stitched they are kept
# from resizing, as the spare gates are from placement on; the tree builder
# stops at a flop that is kept, so this waits for the tree.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

save_stage scan
