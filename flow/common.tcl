# Kit, constraints and checks shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $env(PLATFORM_DIR)
set results_dir $env(RESULTS_DIR)
set reports_dir $env(REPORTS_DIR)
file mkdir $reports_dir

proc stage_error {message} {
    puts "Error: $message"
    exit 1
}

proc read_kit_lefs {} {
    global platform_dir vt_tags macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Liberty of one process corner (SS, TT or FF), into the analysis corner
# that ARGS names (-corner NAME) or into the only one. The macros have a
# typical view only, which stands in at every corner.
proc read_kit_libs {tag args} {
    global platform_dir vt_tags macro_masters
    foreach vt $vt_tags {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$args $platform_dir/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$args $platform_dir/lib/NLDM/$master.lib
    }
}

proc read_kit {} {
    read_kit_lefs
    read_kit_libs SS
}

# The SDC is read with its object queries checked, so that a constraint
# whose objects match nothing stops the stage.
proc read_constraints {file} {
    namespace eval ::sdc_check { variable unmatched {} }
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::sdc_check::$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns {}
            set options {}
            set quiet 0
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word eq "-quiet"} {
                    set quiet 1
                } elseif {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {!$quiet} {
                foreach pattern $patterns {
                    if {[llength [::sdc_check::QUERY -quiet {*}$options $pattern]] == 0} {
                        lappend ::sdc_check::unmatched "QUERY $options $pattern"
                    }
                }
            }
            if {[llength $patterns] == 0} {
                return [::sdc_check::QUERY -quiet {*}$options]
            }
            return [::sdc_check::QUERY -quiet {*}$options $patterns]
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_check::$query ::$query
    }
    if {$status} {
        stage_error "constraints: $message"
    }
    if {[llength $::sdc_check::unmatched] > 0} {
        foreach item $::sdc_check::unmatched {
            puts "Error: constraint matches nothing: $item"
        }
        stage_error "[llength $::sdc_check::unmatched] constraint queries match nothing"
    }
}

# Fails on unconstrained endpoints, unclocked registers, clock clashes and
# loops. An input port that nothing reads is left out: the router's timer
# lists such a port as its own endpoint once the clocks are propagated.
proc check_constraints {name} {
    global reports_dir
    set report $reports_dir/${name}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set block [ord::get_db_block]
    set faults {}
    set unread {}
    set open {}
    set heading ""
    foreach line $lines {
        if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb heading]} { continue }
        set item [string trim $line]
        if {$item eq ""} { continue }
        set bterm [$block findBTerm $item]
        set iterm [unconnected_iterm $item]
        if {[string match *unconstrained* $heading] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            lappend unread $item
        } elseif {[string match *unconstrained* $heading] && $iterm ne ""} {
            lappend open $item
        } else {
            lappend faults "$heading: $item"
        }
    }
    if {[llength $unread] > 0} {
        puts "Note: inputs that nothing reads, not timed: $unread"
    }
    if {[llength $open] > 0} {
        puts "Note: [llength $open] scan inputs not connected yet (the scan stage stitches them), not timed: [lrange $open 0 4]"
    }
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] { puts "Error: $fault" }
        stage_error "timing setup check failed on [llength $faults] items, see $report"
    }
}

# The scan input of a scan flop that nothing drives yet, by the timer's name
# of the pin; empty for any other pin
proc unconnected_iterm {name} {
    set slash [string last / $name]
    if {$slash < 0 || [string range $name [expr {$slash + 1}] end] ne "SI"} { return "" }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} { return "" }
    return $iterm
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        puts "Error: unconnected supply pins: [lrange $open 0 19]"
        stage_error "[llength $open] supply pins are not connected"
    }
}

# Clock port behind a clock net, traced back through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Whether a clock net reaches its port through buffers and inverters alone,
# with no clock gate on the way (the scan stage and the spare placement)
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Hold repair, with the kit's delay cells freed for it alone
proc repair_hold {args} {
    global hold_cells
    set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
    if {[llength $cells] == 0} {
        stage_error "no delay cell of the hold_cells setting is in the libraries"
    }
    unset_dont_use $cells
    repair_timing -hold {*}$args
    set_dont_use $cells
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
    write_verilog $results_dir/$name.v
}

# Cells of the spare plan's critical cones, one entry a class of
# spare_cones: every path from its start to its end registers, up to 50 an
# endpoint, within spare_cone_window of the class's worst. Each entry is
# {starts ends worst paths cells}, cells a dict of name {x y}, the centre
# in um. The placement stage keeps spares clear of them, and make
# spare-cones measures them again on the final layout.
proc spare_cone_cells {} {
    global spare_cones spare_cone_window
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set classes {}
    foreach {starts ends} $spare_cones {
        set paths [find_timing_paths -from [get_cells $starts] -to [get_cells $ends] -path_delay max \
                       -group_path_count 20000 -endpoint_path_count 50]
        if {[llength $paths] == 0} {
            stage_error "spare cones: no path from $starts to $ends"
        }
        set worst [get_property [lindex $paths 0] slack]
        set kept 0
        set cells [dict create]
        foreach path $paths {
            if {[get_property $path slack] > $worst + $spare_cone_window} { continue }
            incr kept
            foreach point [get_property $path points] {
                set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
                if {[[$inst getMaster] isBlock]} { continue }
                set box [$inst getBBox]
                dict set cells [$inst getName] [list [expr {double(([$box xMin] + [$box xMax]) / 2) / $dbu}] \
                                                    [expr {double(([$box yMin] + [$box yMax]) / 2) / $dbu}]]
            }
        }
        lappend classes [list $starts $ends $worst $kept $cells]
    }
    return $classes
}
