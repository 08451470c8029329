# Port slacks against clocks at the pins, shared by the flat and the view sessions

set port_transition 20.0
set port_load 5.0

proc read_port_clocks {file} {
    set stream [open $file]
    set ports {}
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 3} { lappend ports $line }
    }
    close $stream
    return $ports
}

# Each data port gets a zero delay against its own clock, so a slack reads
# directly as an arc: setup and clock to output as the period less the slack,
# hold as the negated slack.
proc constrain_ports {ports} {
    global port_transition port_load
    foreach item $ports {
        lassign $item direction name clock
        set port [get_ports $name]
        if {$direction eq "input"} {
            set_input_delay 0 -clock [get_clocks $clock] $port
        } else {
            set_output_delay 0 -clock [get_clocks $clock] $port
        }
    }
    set_input_transition $port_transition [all_inputs]
    set_load $port_load [all_outputs]
}

# Worst slack of register and output checks, leaving out ends that a path
# delay exception bounds
proc worst_check_slack {direction name min_max} {
    set port [get_ports $name]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 20 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 20 -endpoint_path_count 1]
    }
    set worst ""
    set bounded 0
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {[$end is_path_delay]} {
            incr bounded
            continue
        }
        if {!([$end is_check] || [$end is_output_delay] || [$end is_gated_clock])} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" && $bounded} { return bounded }
    if {$worst eq "" || [string match *INF* $worst]} { return none }
    return [format %.3f $worst]
}

proc write_port_slacks {ports file} {
    set stream [open $file w]
    foreach item $ports {
        lassign $item direction name clock
        set period [get_property [get_clocks $clock] period]
        puts $stream "$direction $name $clock $period [worst_check_slack $direction $name max] [worst_check_slack $direction $name min]"
    }
    close $stream
}
