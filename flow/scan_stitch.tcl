# Scan chains stitched by location: chains 0 to 15 on clk, chain 16 on pclk

set block [ord::get_db_block]

# Flops in the fan-in of a net, a few gates deep
proc source_flops {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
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

set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master_name]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni {clk pclk}} {
            stage_error "flop [$inst getName] is clocked from '$port'"
        }
        dict set domain_of [$inst getName] $port
        if {[string match SDFH* $master_name]} {
            dict lappend flops $port $inst
        }
    }
}

# A flop whose data comes from the other clock domain within a few gates is
# a synchronizer's first stage, or data that a handshake holds. Neither may
# end a chain, where the crossing check would see it drive a port.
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

# Serpentine order over bands across the die
proc serpentine {insts} {
    global block
    set die [$block getDieArea]
    set count [llength $insts]
    set band [expr {max(270, int(sqrt(2.0 * [$die dx] * [$die dy] / max($count, 1))))}]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc split_even {items parts} {
    set count [llength $items]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

set chains [split_even [serpentine [dict get $flops clk]] $core_chains]
lappend chains [serpentine [dict get $flops pclk]]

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

set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_out_gate_master eq "NULL" || $scan_en_net eq "NULL"} {
    stage_error "no AND2x2 master or no scan_en net for the scan output gates"
}

set list_file [open $results_dir/scan_chains.txt w]
puts $list_file "# chain\tclock\tposition\tinstance (scan_in feeds position 0, each flop inverts, the last drives scan_out)"
set index 0
foreach chain $chains {
    set clock [expr {$index < $core_chains ? "clk" : "pclk"}]
    if {[llength $chain] == 0} {
        stage_error "scan chain $index is empty"
    }

    # Start at the end nearer the scan pins
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set pin [$scan_in getBBox]
    set first [[lindex $chain 0] getBBox]
    set last [[lindex $chain end] getBBox]
    if {abs([$last yMin] - [$pin yMin]) + abs([$last xMin] - [$pin xMin]) <
        abs([$first yMin] - [$pin yMin]) + abs([$first xMin] - [$pin xMin])} {
        set chain [lreverse $chain]
    }

    # Keep synchronizer first stages off the end of the chain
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

    # Wire scan_in, the flops and scan_out
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
        puts $list_file "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }

    # The RTL ties scan_out low: drop the tie and its buffer, and drive the
    # port from the chain through an AND with scan_en. The chain ends on flops
    # without reset, so the gate keeps scan_out at 0, as in the RTL, outside
    # shift mode.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $old
    }
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
    set corner [[lindex $chain end] getLocation]
    $gate setLocation [lindex $corner 0] [lindex $corner 1]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm Y] connect $out_net
    $scan_out connect $out_net
    puts "Scan chain $index on $clock: [llength $chain] flops"
    incr index
}
close $list_file

# Supplies of the scan output gates
global_connect
