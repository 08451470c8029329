# Worst setup paths of a stage's database by class, at the slow corner with
# the stage's extracted parasitics (or placement estimates where the stage
# has none), under the functional constraints as committed behind the built
# tree: scan flops, gates, derates and uncertainty in, as the sign-off
# times them.
#
# Every endpoint of the core clock's paths, each with its own worst path,
# is written to CLASS_DIR/paths.tsv (slack, start and end pins, logic depth
# and the share of the path's delay in wires). scripts/path_classes.py then
# classes them by the units that they start and end in. It reads what the
# stage left and builds nothing.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_timing.tcl]

set stage $env(CLASS_STAGE)
set out_dir $env(CLASS_DIR)
set count $env(CLASS_PATHS)
file mkdir $out_dir

read_kit_lefs
define_corners slow
read_kit_libs SS -corner slow
set parasitics [read_stage_for_timing $stage]

set out [open $out_dir/paths.tsv w]
puts $out "# stage $stage, slow corner, $parasitics, clock period [get_property [get_clocks clk] period] ps"
puts $out "slack_ps\tstart\tend\tcells\tarrival_ps\tstart_clock\tend_clock"
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    set cells 0
    foreach pin [get_property $path points] {
        if {[get_property [get_property $pin pin] direction] eq "output"} { incr cells }
    }
    puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%s\t%s" [get_property $path slack] $start $end $cells \
        [get_property $path arrival] $start_clock $end_clock]
}
close $out

# The worst path of each pair of top-level units in full, with the clock
# paths, for the classes' record
proc top_unit {pin} {
    if {[string first / $pin] < 0} { return port }
    set inst [lindex [split $pin /] 0]
    regsub {^g_lane\[[0-9]+\]} $inst g_lane inst
    if {[string first . $inst] < 0} { return control }
    return [lindex [split $inst .] 0]
}
set reported [dict create]
set out [open $out_dir/worst_paths.txt w]
close $out
foreach path $paths {
    if {[get_property $path slack] > $env(CLASS_REPORT_SLACK)} { break }
    set end [get_property $path endpoint]
    set key "[top_unit [get_full_name [get_property $path startpoint]]] [top_unit [get_full_name $end]]"
    if {[dict exists $reported $key]} { continue }
    dict set reported $key 1
    sta::redirect_file_append_begin $out_dir/worst_paths.txt
    puts "# class $key"
    report_checks -path_delay max -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1 -no_line_splits
    sta::redirect_file_end
}
puts "path_classes: [llength $paths] endpoints written to $out_dir/paths.tsv"
