# Power of the routed block from an activity dump, at one corner, with each
# instance's figures for power_idle.py

source [file join [file dirname [info script]] .. checks kit.tcl]

set work $env(IDLE_WORK)
foreach file [list $env(IDLE_NETLIST) $env(IDLE_SPEF) $env(IDLE_SDC) $env(IDLE_VCD)] {
    if {![file exists $file]} { check_fail power_idle "no file $file" }
}

if {[catch {read_corner_libs $env(IDLE_CORNER)} message]} { check_fail power_idle $message }
read_verilog $env(IDLE_NETLIST)
link_design bru
read_sdc $env(IDLE_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IDLE_SPEF)

read_vcd -scope $env(IDLE_SCOPE) $env(IDLE_VCD)
report_activity_annotation > $work/annotation.txt
report_power -digits 6 > $work/report_power.txt

set table [open $work/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts "IDLE POWER WRITTEN"
