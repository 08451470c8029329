# Hold census of a stage's database: every hold buffer, followed to the pins
# that it finally reaches, and classified by the cause of the path that it
# pads, at the fast corner with the stage's extracted parasitics (or
# placement estimates where the stage has none).
#
# Scan links (a flop's QN to the next flop's SI) are classed by how much
# clock path the two flops share:
#   same_leaf        both on one leaf net of the tree
#   same_gate        different leaves below one clock gate
#   ungated          different leaves, both on the clock's ungated tree
#   different_gates  different gates, or one gated and one not
# Functional endpoints are classed by the path that the flow's hold repair
# saw at the endpoint: the kind of its start and end (register, macro, port)
# and, for register to register, whether both hang below one gate group.
#
# Writes CENSUS_DIR/hold_census.txt (figures) and hold_census_endpoints.tsv
# (a line for each padded endpoint).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

set stage $env(CENSUS_STAGE)
set out_dir $env(CENSUS_DIR)
file mkdir $out_dir

read_kit_lefs
define_corners fast
read_kit_libs FF -corner fast
set parasitics [read_stage_for_timing $stage]

set block [ord::get_db_block]

proc is_hold {inst} { return [regexp {^hold[0-9]+$} [$inst getName]] }
proc is_flop {inst} { return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] }
proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }
# A driver traced back through the buffers and inverter pairs that repair
# added
proc source_pin {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return $iterm }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return $iterm }
        set driver [driver_iterm $net]
        if {$driver eq ""} { return $iterm }
        set iterm $driver
    }
    return $iterm
}

# Hold buffers, each followed forwards through hold buffers to the pins
# that are not hold buffers
set holds {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
        dict incr masters [[$inst getMaster] getName]
    }
}
proc reached {inst} {
    set found {}
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return $found }
    set net [$output getNet]
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[is_hold [$iterm getInst]]} {
            lappend found {*}[reached [$iterm getInst]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# Every scan link, with the hold buffers on it
set links [dict create]
foreach class {same_leaf same_gate ungated different_gates} {
    dict set links $class [dict create links 0 padded 0 buffers 0 one 0 two 0 more 0]
}
set link_buffers [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} { continue }
    incr scan_flops
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} { continue }
    set count 0
    set driver [driver_iterm $net]
    while {$driver ne "" && [is_hold [$driver getInst]]} {
        incr count
        set driver [driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq ""} { continue }
    set driver [source_pin $driver]
    set launch [$driver getInst]
    if {![is_scan_flop $launch] || [[$driver getMTerm] getName] ne "QN"} { continue }
    set class [link_class $launch $inst]
    set figures [dict get $links $class]
    dict incr figures links
    if {$count > 0} {
        dict incr figures padded
        dict incr figures buffers $count
    }
    if {$count == 1} { dict incr figures one } elseif {$count == 2} { dict incr figures two } elseif {$count > 2} { dict incr figures more }
    dict set links $class $figures
}

# Each hold buffer's class: scan link, functional endpoint, or both
proc endpoint_key {item} {
    lassign $item kind object
    if {$kind eq "port"} { return "port:$object" }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}
set buffer_class [dict create scan 0 functional 0 mixed 0 none 0]
set functional [dict create]
foreach inst $holds {
    set kinds {}
    foreach item [reached $inst] {
        lassign $item kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [is_scan_flop [$object getInst]]} {
            lappend kinds scan
        } else {
            lappend kinds functional
            dict lappend functional [endpoint_key $item] [$inst getName]
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} {
        dict incr buffer_class none
    } elseif {[llength $kinds] == 2} {
        dict incr buffer_class mixed
    } else {
        dict incr buffer_class $kinds
    }
}

# Functional endpoints: the worst hold path into each, at the fast corner
proc pin_kind {pin_name} {
    if {[string first / $pin_name] < 0} { return port }
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { return other }
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* [$master getName]]} { return gate }
    if {[is_flop $inst]} { return register }
    return other
}
proc clock_net_of {pin_name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { return "" }
    foreach name {CLK clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

set mean_arrivals [dict create]
foreach clock {clk pclk} {
    dict set mean_arrivals $clock [mean_arrival [register_clock_pins $clock] fast]
}
set buffer_classes [dict create]
set rows {}
dict for {endpoint buffers} $functional {
    set class unknown
    set slack ""
    set skew ""
    set late ""
    set start ""
    if {[string match port:* $endpoint]} {
        set pin [get_ports [string range $endpoint 5 end]]
    } else {
        set pin [get_pins $endpoint]
    }
    # A buffer or gate input is no endpoint: the worst path through it
    set through [expr {![string match port:* $endpoint] && [pin_kind $endpoint] eq "other"}]
    set ends [find_timing_paths [expr {$through ? "-through" : "-to"}] $pin -path_delay min -group_path_count 1]
    if {[llength $ends] > 0} {
        set path_end [lindex $ends 0]
        set slack [format %.1f [get_property $path_end slack]]
        set start_pin [get_full_name [get_property $path_end startpoint]]
        set start $start_pin
        set from [pin_kind $start_pin]
        set end_pin [get_full_name [get_property $path_end endpoint]]
        set to [pin_kind $end_pin]
        if {$to eq "register"} {
            # Capture clock against the mean register arrival, from which
            # the port budgets count
            set capture_arrival [clock_arrival [get_pins [file dirname $end_pin]/CLK] fast]
            set clock [get_name [get_property $path_end endpoint_clock]]
            if {$capture_arrival ne "" && [dict exists $mean_arrivals $clock]} {
                set late [format %.1f [expr {$capture_arrival - [dict get $mean_arrivals $clock]}]]
            }
        }
        if {$from eq "register" && $to eq "register"} {
            set a [clock_net_of $start_pin]
            set b [clock_net_of $end_pin]
            set gate_a [gate_of $a]
            set gate_b [gate_of $b]
            set launch_arrival [clock_arrival [get_pins [file dirname $start_pin]/CLK] fast]
            set capture_arrival [clock_arrival [get_pins [file dirname $end_pin]/CLK] fast]
            if {$launch_arrival ne "" && $capture_arrival ne ""} {
                set skew [format %.1f [expr {$capture_arrival - $launch_arrival}]]
            }
            if {$a eq $b} {
                set class register_same_leaf
            } elseif {$gate_a eq $gate_b} {
                set class [expr {[string match ungated:* $gate_a] ? "register_ungated" : "register_same_gate"}]
            } else {
                set class register_different_gates
            }
        } else {
            set class ${from}_to_$to
        }
    }
    foreach buffer [lsort -unique $buffers] { dict lappend buffer_classes $buffer $class }
    lappend rows [list $endpoint $class [llength [lsort -unique $buffers]] $slack $skew $late $start]
}

# A buffer that pads endpoints of several classes counts as mixed
set classes [dict create]
dict for {buffer found} $buffer_classes {
    set found [lsort -unique $found]
    dict incr classes [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
}

# Figures
set stream [open $out_dir/hold_census.txt w]
puts $stream "# Hold census of $stage at FF, parasitics: $parasitics"
puts $stream "hold_buffers [llength $holds]"
dict for {master count} $masters { puts $stream "hold_buffers_$master $count" }
puts $stream "scan_flops $scan_flops"
set total_links 0
dict for {class figures} $links {
    dict for {name value} $figures { puts $stream "scan_links_${class}_$name $value" }
    incr total_links [dict get $figures links]
}
puts $stream "scan_links $total_links"
dict for {class count} $buffer_class { puts $stream "hold_buffers_on_${class}_paths $count" }
puts $stream "functional_endpoints [dict size $functional]"
dict for {class count} $classes { puts $stream "functional_hold_buffers_$class $count" }
close $stream

set stream [open $out_dir/hold_census_endpoints.tsv w]
puts $stream "# endpoint\tclass\thold_buffers\thold_slack_ps\tcapture_minus_launch_clock_ps\tcapture_minus_mean_clock_ps\tstartpoint"
foreach row [lsort -index 1 $rows] { puts $stream [join $row \t] }
close $stream
puts "Hold census of $stage written to $out_dir"
