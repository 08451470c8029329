# Flat port timing of the block at one corner, and OpenROAD's Liberty view of it if asked

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set corner $env(CHECK_CORNER)
set def_file $env(CHECK_DEF)
set sdc_file $env(CHECK_SDC)
set work $env(CHECK_WORK)
set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
set clock_layer [expr {[info exists env(CHECK_CLOCK_LAYER)] ? $env(CHECK_CLOCK_LAYER) : ""}]

foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} { check_fail liberty_views "no file $file" }
}
read_kit_lefs
if {[catch {read_corner_libs $corner} message]} { check_fail liberty_views $message }
read_def $def_file

# The constraints measure port budgets from the clock tree's arrivals
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics. A port load set after the estimate drops the estimate of that
# port's net, so they are estimated again once the ports are constrained.
proc load_parasitics {} {
    global spef clock_layer platform_dir parasitics
    if {$spef ne ""} {
        if {![file exists $spef]} { check_fail liberty_views "no SPEF $spef" }
        read_spef $spef
        set parasitics "SPEF $spef"
    } else {
        source $platform_dir/setRC.tcl
        if {$clock_layer ne ""} {
            set_wire_rc -clock -layer $clock_layer
        }
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
load_parasitics

# OpenROAD's view (--own-view), characterized at the same port transition
# as the timing below
if {[info exists env(CHECK_WRITE_VIEW)]} {
    set_input_transition $port_transition [all_inputs]
    write_timing_model -library_name bru_$corner -cell_name bru $work/bru_$corner.lib
    puts "VIEW $corner $work/bru_$corner.lib"
}

# The clock of each data port, from its worst path under the constraints
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 1]
    }
    set clock none
    foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay]} continue
        set target [$end target_clk]
        if {$target ne "NULL" && $target ne ""} {
            set clock [get_full_name $target]
            break
        }
    }
    lappend ports [list $direction $name $clock]
}
set stream [open $work/ports_$corner.txt w]
foreach item $ports { puts $stream $item }
close $stream

# Flat timing against zero port delays
set timed [lmap item $ports { if {[lindex $item 2] eq "none"} continue; set item }]
foreach item $timed {
    lassign $item direction name clock
    if {$direction eq "input"} {
        unset_input_delay [get_ports $name]
    } else {
        unset_output_delay [get_ports $name]
    }
}
constrain_ports $timed
load_parasitics
write_port_slacks $timed $work/flat_$corner.txt

# Wrapper netlist that holds the view as one cell
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction high low
            dict set buses $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
        } else {
            dict set buses $base [list $direction $bit $bit]
        }
    } else {
        dict set buses $name [list $direction "" ""]
    }
}
set stream [open $work/bru_view_top_$corner.v w]
puts $stream "module bru_view_top ([join [dict keys $buses] {, }]);"
dict for {name info} $buses {
    lassign $info direction high low
    puts $stream "    $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $stream "    bru u_view ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream

puts "PARASITICS $corner $parasitics"
