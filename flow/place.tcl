# Placement: global placement, port buffers, repair and legalization. The
# scan chains are stitched later, on the clock tree (scan stage).

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $results_dir/pdn.odb
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }

# First placement, for the port buffers
global_placement -density $place_density -random_seed $place_seed -skip_io
check_constraints place

# Ports and placement
# Every port that switches gets a buffer next to its pin, so that the
# block's port timing does not depend on inner wires.
buffer_ports -inputs -outputs

# An input that the logic does not read (apb_enable) keeps no buffer
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_initial_place
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
foreach inst $spare_insts {
    $inst setPlacementStatus LOCKED
}
check_placement -verbose -report_file_name $reports_dir/place_legality.txt
check_supplies

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_design_rules.txt

# Figures
set die [$block getDieArea]
set core_area [expr {[um [$die dx]] * [um [$die dy]]}]
set counts [dict create cells 0 flops 0 taps 0 macros 0 buffers 0]
set vt_counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$name eq $tap_master} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDFH|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { dict incr vt_counts $vt }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / [dict get $counts cells]}]
set report [open $reports_dir/place.txt w]
dict for {key value} $counts { puts $report "${key} $value" }
dict for {key value} $vt_counts { puts $report "vt_${key}_cells $value" }
puts $report "slvt_share_pct [format %.1f $slvt_share]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "setup_wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $report "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
close $report
report_worst_slack -max
report_tns

# Static IR drop at the slow corner, fed from the M9 straps that are the
# block's supply pins. The macros take their stated power at full rate.
foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
    }
}
set_power_activity -input -activity $input_activity
report_power > $reports_dir/place_power.txt
set drops {}
foreach {net level} [list VDD $supply_voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -source_type FULL -voltage_file $reports_dir/place_ir_$net.csv
    set worst 0.0
    set stream [open $reports_dir/place_ir_$net.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($volts - $level))}]
    }
    close $stream
    lappend drops $net $worst
}
set report [open $reports_dir/place.txt a]
foreach {net worst} $drops {
    puts $report "ir_drop_${net}_pct [format %.2f [expr {100 * $worst / $supply_voltage}]]"
}
close $report
foreach {net worst} $drops {
    if {$worst > $ir_drop_limit * $supply_voltage} {
        stage_error "static IR drop on $net is [format %.1f [expr {1000 * $worst}]] mV, over [expr {100 * $ir_drop_limit}]% of the supply"
    }
}

if {$slvt_share > $slvt_limit} {
    stage_error "SLVT cells are [format %.1f $slvt_share]% of all, over $slvt_limit%"
}

save_stage place
