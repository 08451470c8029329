# Port timing of the block through its Liberty view alone

source [file join [file dirname [info script]] port_timing.tcl]

set corner $env(CHECK_CORNER)
set sdc_file $env(CHECK_SDC)
set work $env(CHECK_WORK)
set view [expr {[info exists env(CHECK_VIEW)] ? $env(CHECK_VIEW) : "$work/bru_$corner.lib"}]

foreach file [list $view $work/bru_view_top_$corner.v $work/ports_$corner.txt $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL liberty_views: cannot run: no file $file"
        exit 2
    }
}
read_liberty $view
read_verilog $work/bru_view_top_$corner.v
link_design bru_view_top

# Clocks as in the constraints, with the core clock's period that they read
set stream [open $sdc_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set\s+clk_period\s} $line]} { eval $line }
    if {[regexp {^\s*create_clock\s} $line]} { eval $line }
}
close $stream

set timed [lmap item [read_port_clocks $work/ports_$corner.txt] { if {[lindex $item 2] eq "none"} continue; set item }]
constrain_ports $timed

# With ideal clocks the timer takes the view's clock tree path out of every
# arc, as for registers before a tree is built. The chip times the block
# with propagated clocks, where the arcs count from the clock pin as written.
set_propagated_clock [all_clocks]
write_port_slacks $timed $work/model_$corner.txt
puts "MODEL $corner $view"
