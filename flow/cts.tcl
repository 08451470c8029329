# Clock tree, with the macros' clock pins hung on it early. The scan stage
# then orders the chains on it, and the repair stage repairs timing.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_kit_corners
read_db $results_dir/place.odb
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }

# Each macro clock pin hangs below a clock gate of its own, which stops the
# macro's clock in cycles without an access. The gate's clock pin leaves the
# clock net while the tree is built, so that the tree builder does not put
# the SRAMs on a tree of their own, and the gate moves beside the macro pin,
# where the scan stage's legalization finds it a site.
set hung {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master_name]} { continue }
    foreach pin [dict get $macro_clock_pins $master_name] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            stage_error "[$inst getName]/$pin has no clock"
        }
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set gate [$other getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
            stage_error "[$inst getName]/$pin is not the only load of a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        set gate_net [$gate_clock getNet]
        if {$gate_net eq "NULL"} {
            stage_error "the clock gate [$gate getName] of [$inst getName]/$pin has no clock"
        }
        # Synthesis keeps the wrapper's ICGx1, which gave the macro pin a
        # 357 ps slew at SS (the pin is 25 fF), so the gate is sized up here
        set gate_master [[ord::get_db] findMaster $macro_clock_gate_cell]
        if {$gate_master eq "NULL"} {
            stage_error "no master $macro_clock_gate_cell"
        }
        $gate swapMaster $gate_master
        set location [$iterm getAvgXY]
        set offset [expr {round($macro_clock_gate_offset * [$block getDbUnitsPerMicron]) + [$gate_master getWidth]}]
        $gate setLocation [expr {[lindex $location 1] - $offset}] [lindex $location 2]
        $gate setPlacementStatus PLACED
        lappend hung [list $iterm [$gate_net getName] $gate_clock]
        $gate_clock disconnect
    }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
estimate_parasitics -placement

# Tree below a net: its buffers and its registers' clock pins
proc tree_walk {net} {
    set buffers {}
    set registers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
                lappend nets [$output getNet]
                lappend buffers $inst
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                lappend registers $iterm
            }
        }
    }
    return [list $buffers $registers]
}

proc sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $items]} {incr i $step} { lappend picked [lindex $items $i] }
    return $picked
}

# Latest arrival at the loads of a net, leaving out one instance
proc latest_load {net skipped} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $skipped} { continue }
        set inst [$iterm getInst]
        set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

# Nets of the tree below root whose guessed edge at the pin is nearest the
# target, best first. The guess is the driver's arrival plus delay plus the
# distance at macro_clock_ps_per_um.
proc rank_tree_nets {root iterm delay target} {
    global macro_clock_ps_per_um macro_clock_tries
    set location [$iterm getAvgXY]
    set x [um [lindex $location 1]]
    set y [um [lindex $location 2]]
    set ranked {}
    foreach inst [lindex [tree_walk $root] 0] {
        set output [$inst getFirstOutput]
        set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
        if {$arrival eq "" || [string match macro_clock_* [[$output getNet] getName]]} { continue }
        set box [$inst getBBox]
        set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) +
                            abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
        set guess [expr {$arrival + $delay + $macro_clock_ps_per_um * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] [$output getNet]]
    }
    return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]] {lindex $item 1}]
}

# Moves a clock pin to the best of its own net and the given nets, with each
# of the masters for its cell ("" keeps the cell). A try costs the miss, an
# expression in the caller's variables, plus the delay that the move adds at
# the net's other loads. The pin's own net is tried first and wins a tie.
proc try_tree_nets {iterm nets masters miss} {
    set inst [$iterm getInst]
    set best ""
    foreach net [concat [list [$iterm getNet]] $nets] {
        $iterm disconnect
        estimate_parasitics -placement
        set before [latest_load $net $inst]
        $iterm connect $net
        foreach master $masters {
            if {$master ne ""} { $inst swapMaster [[ord::get_db] findMaster $master] }
            estimate_parasitics -placement
            set cost [expr {abs([uplevel 1 [list expr $miss]]) + max(0.0, [latest_load $net $inst] - $before)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $master] }
        }
    }
    lassign $best cost net master
    $iterm disconnect
    $iterm connect $net
    if {$master ne ""} { $inst swapMaster [[ord::get_db] findMaster $master] }
    estimate_parasitics -placement
    return $net
}

# Macro clock pins
# Each macro's clock gate gets a buffer of its own beside it, fed from the
# tree net that brings the macro pin's edge about macro_clock_advance ahead
# of the registers that launch into its data pins. That covers the macros'
# hold requirement without a buffer chain on every input. The nets whose
# arrival and distance promise the nearest edge are tried with each buffer
# size, and timed at the macro pin, through the gate.
# A buffer with its long wire slows the other loads of the net that it
# hangs on, and all registers below them, so each try also pays the delay
# that it adds there. One that moves away speeds up its old net, so further
# passes set again the pins that ended up off target.
set macros {}
foreach item $hung {
    lassign $item iterm clock_net gate_clock
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set launch [lindex [macro_neighbours $iterm] 0]
    if {[llength $launch] == 0} {
        stage_error "no register launches into the pins of $name"
    }
    lappend macros [list $iterm $clock_net $name [sample $launch $macro_clock_samples] $gate_clock]
}

proc macro_clock_miss {name launch} {
    return [expr {[clock_arrival [get_pins $name]] - ([mean_arrival $launch] - $::macro_clock_advance)}]
}

set buffers [dict create]
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    set index 0
    set moved 0
    foreach macro $macros {
        lassign $macro iterm clock_net name launch gate_clock
        incr index
        if {$pass > 1 && abs([macro_clock_miss $name $launch]) <= $macro_clock_tolerance} { continue }
        incr moved
        set target [expr {[mean_arrival $launch] - $macro_clock_advance}]
        set ranked [rank_tree_nets [$block findNet $clock_net] $gate_clock \
            [expr {$macro_clock_buffer_delay + $macro_clock_gate_delay}] $target]
        if {[llength $ranked] == 0} {
            stage_error "no tree net for $name"
        }
        if {$pass == 1} {
            set gate_name [[$gate_clock getInst] getName]
            set location [$gate_clock getAvgXY]
            $gate_clock connect [lindex $ranked 0]
            set buffer [insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] -load_pins [get_pins $gate_name/CLK] \
                -location [list [expr {[um [lindex $location 1]] - 1.0}] [um [lindex $location 2]]] \
                -buffer_name macro_clock_$index -net_name macro_clock_$index]
            dict set buffers $name [$block findInst [get_full_name $buffer]]
        }
        set buffer [dict get $buffers $name]
        try_tree_nets [$buffer findITerm A] $ranked $macro_clock_buffers {[macro_clock_miss $name $launch]}
    }
    if {$moved == 0} { break }
}

set report [open $reports_dir/cts_macro_clocks.txt w]
foreach macro $macros {
    lassign $macro iterm clock_net name launch gate_clock
    set buffer [dict get $buffers $name]
    set arrival [clock_arrival [get_pins $name]]
    set target [expr {[mean_arrival $launch] - $macro_clock_advance}]
    puts $report "$name from [[[$buffer findITerm A] getNet] getName] through [$buffer getName]\
        ([[$buffer getMaster] getName]) and [[$gate_clock getInst] getName]: [format %.1f $arrival] ps,\
        target [format %.1f $target] ps"
}
close $report

# Port gates
# The registers that capture the ingress pins hang two levels below their
# own clock gates, and the tree left them about 28 ps (FF) after the mean
# arrival of all registers, which the port budgets count from. Inputs may
# change at that mean, so hold repair padded 473 of their paths in run R40.
# Each gate's clock pin is moved to the tree net that brings its registers
# port_clock_advance ahead of the mean, tried as the macro pins are.
set clock_root [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set register_mean [mean_arrival [sample [register_clock_pins clk] 512]]
set target [expr {$register_mean - $port_clock_advance}]
set report [open $reports_dir/cts_port_gates.txt w]
foreach gate [get_cells $port_gates] {
    set inst [$block findInst [get_full_name $gate]]
    set clock_iterm [$inst findITerm CLK]
    set sinks [lmap iterm [sample [lindex [tree_walk [[$inst findITerm GCLK] getNet]] 1] 64] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {[llength $sinks] == 0} {
        stage_error "no register below the port gate [$inst getName]"
    }
    set old_net [$clock_iterm getNet]
    set before [mean_arrival $sinks]
    set behind [expr {$before - [clock_arrival [get_pins [$inst getName]/CLK]]}]
    set ranked [rank_tree_nets $clock_root $clock_iterm $behind $target]
    set net [try_tree_nets $clock_iterm $ranked {""} {[mean_arrival $sinks] - $target}]
    puts $report "[$inst getName] from [$old_net getName] to [$net getName]: registers\
        [format %.1f $before] -> [format %.1f [mean_arrival $sinks]] ps, target [format %.1f $target] ps\
        (mean of all registers [format %.1f $register_mean] ps)"
}
close $report

# Reports of the tree alone
estimate_parasitics -placement
foreach corner [dict keys $corner_tags] {
    report_clock_skew -scenes $corner > $reports_dir/cts_skew_$corner.txt
}
write_clock_report $reports_dir/cts.txt

save_stage cts
