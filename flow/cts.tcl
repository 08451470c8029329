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

# Macro clock pins leave the clock net while the tree is built, so that the
# tree builder does not put the SRAMs on a tree of their own.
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
        lappend hung [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
estimate_parasitics -placement

# Buffers of the tree below a net, with their output arrival and place
proc tree_drivers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { continue }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            lappend nets [$output getNet]
            set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
            if {$arrival eq ""} { continue }
            set box [$inst getBBox]
            lappend found [list [$output getNet] $arrival [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $found
}

# Macro clock pins
# Each pin gets a buffer of its own beside it, fed from the tree net that
# brings its edge about macro_clock_advance ahead of the registers that
# launch into its data pins. That covers the macros' hold requirement
# without a buffer chain on every input. The nets whose arrival and distance
# promise the nearest edge are tried with each buffer size, and timed.
# A buffer with its long wire slows the other loads of the net that it
# hangs on, and all registers below them. Each try is therefore judged by
# its miss against the registers' arrival as it then stands, plus the delay
# that it adds at the net's other loads. One that moves away speeds up its
# old net, so further passes set again the pins that ended up off target.
proc sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $items]} {incr i $step} { lappend picked [lindex $items $i] }
    return $picked
}

set macros {}
foreach item $hung {
    lassign $item iterm clock_net
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set launch [lindex [macro_neighbours $iterm] 0]
    if {[llength $launch] == 0} {
        stage_error "no register launches into the pins of $name"
    }
    lappend macros [list $iterm $clock_net $name [sample $launch $macro_clock_samples]]
}

proc macro_clock_miss {name launch} {
    return [expr {[clock_arrival [get_pins $name]] - ([mean_arrival $launch] - $::macro_clock_advance)}]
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

set buffers [dict create]
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    set index 0
    set moved 0
    foreach macro $macros {
        lassign $macro iterm clock_net name launch
        incr index
        if {$pass > 1 && abs([macro_clock_miss $name $launch]) <= $macro_clock_tolerance} { continue }
        incr moved
        set target [expr {[mean_arrival $launch] - $macro_clock_advance}]
        set location [$iterm getAvgXY]
        set x [um [lindex $location 1]]
        set y [um [lindex $location 2]]
        set ranked {}
        foreach driver [tree_drivers [$block findNet $clock_net]] {
            lassign $driver net arrival driver_x driver_y
            if {[string match macro_clock_* [$net getName]]} { continue }
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            set guess [expr {$arrival + $macro_clock_buffer_delay + $macro_clock_ps_per_um * $distance}]
            lappend ranked [list [expr {abs($guess - $target)}] $net]
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]]
        if {[llength $ranked] == 0} {
            stage_error "no tree net for $name"
        }
        if {$pass == 1} {
            $iterm connect [lindex $ranked 0 1]
            set buffer [insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] -load_pins [get_pins $name] \
                -location [list [expr {$x - 1.0}] $y] -buffer_name macro_clock_$index -net_name macro_clock_$index]
            dict set buffers $name [$block findInst [get_full_name $buffer]]
        }
        set buffer [dict get $buffers $name]
        set input [$buffer findITerm A]
        set best ""
        foreach candidate [concat [list [list 0 [$input getNet]]] $ranked] {
            set net [lindex $candidate 1]
            $input disconnect
            estimate_parasitics -placement
            set before [latest_load $net $buffer]
            $input connect $net
            foreach master $macro_clock_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set cost [expr {abs([macro_clock_miss $name $launch]) + max(0.0, [latest_load $net $buffer] - $before)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $master]
                }
            }
        }
        lassign $best cost net master
        $input disconnect
        $input connect $net
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
    }
    if {$moved == 0} { break }
}

set report [open $reports_dir/cts_macro_clocks.txt w]
foreach macro $macros {
    lassign $macro iterm clock_net name launch
    set buffer [dict get $buffers $name]
    set arrival [clock_arrival [get_pins $name]]
    set target [expr {[mean_arrival $launch] - $macro_clock_advance}]
    puts $report "$name from [[[$buffer findITerm A] getNet] getName] through [$buffer getName]\
        ([[$buffer getMaster] getName]): [format %.1f $arrival] ps, target [format %.1f $target] ps"
}
close $report

# Port gates
# The registers that capture the ingress pins hang two levels below their
# own clock gates, and the tree left them about 28 ps (FF) after the mean
# arrival of all registers, which the port budgets count from. Inputs may
# change at that mean, so hold repair padded 473 of their paths in run R40.
# Each gate's clock pin is moved to the tree net that brings its registers
# port_clock_advance ahead of the mean, judged by their timed arrival as the
# macro pins are, with the delay that the move adds to the net's other loads.
proc tree_sinks {net} {
    set found {}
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
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

set register_mean [mean_arrival [sample [register_clock_pins clk] 512]]
set report [open $reports_dir/cts_port_gates.txt w]
foreach gate [get_cells $port_gates] {
    set inst [$block findInst [get_full_name $gate]]
    set clock_iterm [$inst findITerm CLK]
    set sinks [sample [tree_sinks [[$inst findITerm GCLK] getNet]] 64]
    if {[llength $sinks] == 0} {
        stage_error "no register below the port gate [$inst getName]"
    }
    set old_net [$clock_iterm getNet]
    set target [expr {$register_mean - $port_clock_advance}]
    set before [mean_arrival $sinks]
    set behind [expr {$before - [clock_arrival [get_pins [$inst getName]/CLK]]}]
    set location [$clock_iterm getAvgXY]
    set x [um [lindex $location 1]]
    set y [um [lindex $location 2]]
    set ranked {}
    foreach driver [tree_drivers [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]] {
        lassign $driver net arrival driver_x driver_y
        if {[string match macro_clock_* [$net getName]]} { continue }
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set guess [expr {$arrival + $behind + $macro_clock_ps_per_um * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]]
    set best ""
    foreach candidate [concat [list [list 0 $old_net]] $ranked] {
        set net [lindex $candidate 1]
        $clock_iterm disconnect
        estimate_parasitics -placement
        set loads_before [latest_load $net $inst]
        $clock_iterm connect $net
        estimate_parasitics -placement
        set cost [expr {abs([mean_arrival $sinks] - $target) + max(0.0, [latest_load $net $inst] - $loads_before)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 1]
    estimate_parasitics -placement
    puts $report "[$inst getName] from [$old_net getName] to [[lindex $best 1] getName]: registers\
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
