# Clock tree, with the macros' clock pins hung on it early, and repair

source [file join [file dirname [info script]] common.tcl]

read_kit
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

# Arrival of a pin's rising clock edge, late, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return $late
        }
    }
    return ""
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Macro clock pins
# Each pin goes on the tree net that reaches it about macro_clock_advance
# ahead of the registers, nearest to the pin. That covers the macros' hold
# requirement without a buffer chain on every input.
set register_latency [dict create]
foreach clock {clk pclk} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count > 0} { dict set register_latency $clock [expr {$sum / $count}] }
}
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

# Each pin gets a buffer of its own beside it, fed from the tree net that
# brings its edge nearest to macro_clock_advance ahead of the registers.
# The nearest nets are tried in turn and timed.
set report [open $reports_dir/cts_macro_clocks.txt w]
set index 0
foreach item $hung {
    lassign $item iterm clock_net
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clock [clock_port [$block findNet $clock_net]]
    set target [expr {[dict get $register_latency $clock] - $macro_clock_advance}]
    set location [$iterm getAvgXY]
    set x [um [lindex $location 1]]
    set y [um [lindex $location 2]]
    set ranked {}
    foreach driver [tree_drivers [$block findNet $clock_net]] {
        lassign $driver net arrival driver_x driver_y
        if {$arrival > $target} { continue }
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        lappend ranked [list [expr {$target - $arrival + $macro_clock_ps_per_um * $distance}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]]
    if {[llength $ranked] == 0} {
        stage_error "no tree net ahead of the registers for $name"
    }
    $iterm connect [lindex $ranked 0 1]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name] \
        -location [list [expr {$x - 1.0}] $y] -buffer_name macro_clock_$index -net_name macro_clock_$index]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    set best ""
    foreach candidate $ranked {
        $input disconnect
        $input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $name]]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival [lindex $candidate 1]]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    puts $report "$name from [[lindex $best 1] getName] through [get_full_name $buffer]: [format %.1f [lindex $best 0]] ps, registers [format %.1f [dict get $register_latency $clock]] ps"
    incr index
}
close $report
estimate_parasitics -placement

# Timing behind the tree
# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
check_constraints cts
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_legality.txt
check_supplies

# Reports
estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/cts_hold.txt
set report [open $reports_dir/cts.txt w]
foreach clock {clk pclk} {
    set latencies {}
    foreach pin [register_clock_pins $clock] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend latencies $arrival }
    }
    set latencies [lsort -real $latencies]
    puts $report "${clock}_insertion_min_ps [format %.1f [lindex $latencies 0]]"
    puts $report "${clock}_insertion_max_ps [format %.1f [lindex $latencies end]]"
    puts $report "${clock}_register_spread_ps [format %.1f [expr {[lindex $latencies end] - [lindex $latencies 0]}]]"
}
foreach item $hung {
    set iterm [lindex $item 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report "macro_clock $name [format %.1f [clock_arrival [get_pins $name]]]"
}
puts $report "setup_wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $report "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
puts $report "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack -min] / 1000.0}]]"
close $report

save_stage cts
