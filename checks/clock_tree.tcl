# Clock insertion delay and skew at one corner, from propagated clocks

source [file join [file dirname [info script]] kit.tcl]

set corner $env(CHECK_CORNER)
set def_file $env(CHECK_DEF)
set sdc_file $env(CHECK_SDC)
set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
set clock_layer [expr {[info exists env(CHECK_CLOCK_LAYER)] ? $env(CHECK_CLOCK_LAYER) : ""}]

foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} { check_fail clock_tree "no file $file" }
}
read_kit_lefs
if {[catch {read_corner_libs $corner} message]} { check_fail clock_tree $message }
read_def $def_file

# Only the clocks, and the core clock's period that they read, are taken
# from the constraints. Port budgets and derates play no part in insertion
# delay, and reading them costs a minute.
set stream [open $sdc_file]
set clocks 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set\s+clk_period\s} $line]} { eval $line }
    if {[regexp {^\s*create_clock\s} $line]} {
        eval $line
        incr clocks
    }
}
close $stream
if {$clocks == 0} { check_fail clock_tree "no create_clock in $sdc_file" }
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    if {![file exists $spef]} { check_fail clock_tree "no SPEF $spef" }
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

# Sinks: every register clock pin but the clock gates', and every macro clock pin
set sinks [lmap pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set pin
}]
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            if {$pin ni $sinks} { lappend sinks $pin }
            incr macro_pins
        }
    }
}

# Latency of the rising edge at each sink, by clock
set unclocked 0
foreach pin $sinks {
    set clock_list [get_property $pin clocks]
    if {[llength $clock_list] != 1} {
        incr unclocked
        continue
    }
    set name [get_full_name [lindex $clock_list 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        incr unclocked
        continue
    }
    dict lappend arrivals $name [list $arrival [get_full_name $pin]]
}

puts "corner $corner, parasitics $parasitics"
puts "sinks [llength $sinks], macro clock pins $macro_pins, without one clock $unclocked"
foreach name [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $name]]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    puts [format "CLOCK %s %s sinks %d insertion %.1f skew %.1f earliest %.1f %s latest %s" \
              $corner $name [llength $sorted] $late [expr {$late - $early}] $early $early_pin $late_pin]
}
puts "UNCLOCKED $corner $unclocked"
puts "PARASITICS $corner $parasitics"
