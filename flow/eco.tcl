# ECO on the routed database: the edits of ECO_EDITS, or a timing repair,
# then placement and routing of what they touched

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $results_dir/route.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Connections and places of every net before the edits
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend kept $inst }
}

global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[info exists env(ECO_EDITS)] && $env(ECO_EDITS) ne ""} {
    source $env(ECO_EDITS)
} else {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
}

# Only new and resized cells move
foreach inst $kept {
    if {[$inst isValid] } { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $kept {
    if {[$inst isValid] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Wires of every net whose pins changed or moved are routed again
set after [net_signatures]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/eco_legality.txt
check_supplies
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $reports_dir/eco.txt w]
puts $report "nets_rerouted $touched"
puts $report "setup_wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $report "hold_wns_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
close $report
