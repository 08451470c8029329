# Clock arrivals: insertion, spread and the macros' clock advance

# Arrival of a pin's rising clock edge, late, in ps
proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return $late
        }
    }
    return ""
}

proc mean_arrival {pins {corner slow}} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [expr {$sum / $count}]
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

# Registers that launch into the data pins checked against a macro clock
# pin, and those that capture from the outputs it clocks
proc macro_neighbours {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set clock_pin [[$iterm getMTerm] getName]
    set inputs {}
    set outputs {}
    foreach arcs [[lindex [get_lib_cells */[[$inst getMaster] getName]] 0] timing_arc_sets] {
        if {[[$arcs from] name] ne $clock_pin} { continue }
        set pin [get_pins -quiet $name/[[$arcs to] name]]
        if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} { continue }
        switch -glob [$arcs role] {
            hold* { lappend inputs $pin }
            Reg* { lappend outputs $pin }
        }
    }
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[string first / [get_full_name $pin]] >= 0} { lappend launch $pin }
    }
    set capture {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set register [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$register ne "NULL" && ![[$register getMaster] isBlock]} {
            lappend capture [get_pins [get_full_name [$pin instance]]/CLK]
        }
    }
    return [list $launch [lsort -unique $capture]]
}

# Macro clock pins, found by the macro_clock_pins setting
proc macro_clock_iterms {} {
    global macro_clock_pins
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $macro_clock_pins $master_name]} { continue }
        foreach pin [dict get $macro_clock_pins $master_name] {
            lappend iterms [$inst findITerm $pin]
        }
    }
    return $iterms
}

# Per corner: insertion and spread of the registers on each clock, each
# macro clock pin with its advance on the registers that launch into it and
# on those that capture from it, and the spread over registers and macros.
proc write_clock_report {file} {
    global corner_tags
    set macros {}
    foreach iterm [macro_clock_iterms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [macro_neighbours $iterm] launch capture
        lappend macros [list $name [get_pins $name] $launch $capture]
    }
    set stream [open $file w]
    foreach corner [dict keys $corner_tags] {
        foreach clock {clk pclk} {
            set latencies {}
            foreach pin [register_clock_pins $clock] {
                set arrival [clock_arrival $pin $corner]
                if {$arrival ne ""} { lappend latencies $arrival }
            }
            set latencies [lsort -real $latencies]
            puts $stream "${corner}_${clock}_insertion_min_ps [format %.1f [lindex $latencies 0]]"
            puts $stream "${corner}_${clock}_insertion_max_ps [format %.1f [lindex $latencies end]]"
            puts $stream "${corner}_${clock}_register_spread_ps [format %.1f [expr {[lindex $latencies end] - [lindex $latencies 0]}]]"
            if {$clock eq "clk"} { set all $latencies }
        }
        foreach macro $macros {
            lassign $macro name pin launch capture
            set arrival [clock_arrival $pin $corner]
            lappend all $arrival
            set launch_mean [mean_arrival $launch $corner]
            set advance [expr {$launch_mean - $arrival}]
            set line "${corner}_macro_clock $name arrival_ps [format %.1f $arrival] advance_on_launch_ps [format %.1f $advance]"
            if {[llength $capture] > 0} {
                append line " advance_on_capture_ps [format %.1f [expr {[mean_arrival $capture $corner] - $arrival}]]"
            }
            puts $stream $line
        }
        set all [lsort -real $all]
        puts $stream "${corner}_clk_insertion_with_macros_max_ps [format %.1f [lindex $all end]]"
        puts $stream "${corner}_clk_spread_with_macros_ps [format %.1f [expr {[lindex $all end] - [lindex $all 0]}]]"
    }
    close $stream
}

# Clock tree structure

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The path of a clock net is the list of nets from the port down to it; the
# gate group of a leaf net is the first clock gate above it, or the clock
# port for the ungated tree.
set ::clock_path_memo [dict create]
proc clock_path {net} {
    global clock_path_memo
    if {$net eq "NULL"} { return {} }
    set key [$net getName]
    if {[dict exists $clock_path_memo $key]} { return [dict get $clock_path_memo $key] }
    set path [list $key]
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$current getBTerms]] > 0} { break }
        set driver [driver_iterm $current]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
        set current [$input getNet]
        set path [linsert $path 0 [$current getName]]
    }
    dict set clock_path_memo $key $path
    return $path
}
proc gate_of {net} {
    set path [clock_path $net]
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        set driver [driver_iterm [[ord::get_db_block] findNet [lindex $path $i]]]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [[$driver getInst] getName]
        }
    }
    return "ungated:[lindex $path 0]"
}

# How much clock path the flops at the two ends of a link share:
#   same_leaf        both on one leaf net of the tree
#   same_gate        different leaves below one clock gate
#   ungated          different leaves, both on the clock's ungated tree
#   different_gates  different gates, or one gated and one not
proc link_class {launch capture} {
    set a [[$launch findITerm CLK] getNet]
    set b [[$capture findITerm CLK] getNet]
    if {$a eq $b} { return same_leaf }
    set gate_a [gate_of $a]
    set gate_b [gate_of $b]
    if {$gate_a ne $gate_b} { return different_gates }
    if {[string match ungated:* $gate_a]} { return ungated }
    return same_gate
}
