# ECO on the final database: the edits of ECO_EDITS, or an incremental
# repair on extracted wires, then placement and routing of what they touched

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_kit_corners
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Parasitics per corner
# ECO_SPEF names a file, or a pattern in which %s stands for the kit's
# corner name (SS, FF), such as a sign-off run's parasitics; by default
# the final stage's extraction serves both corners.
set spef_pattern $results_dir/final.spef
if {[info exists env(ECO_SPEF)] && $env(ECO_SPEF) ne ""} {
    set spef_pattern $env(ECO_SPEF)
}
dict for {corner tag} $corner_tags {
    set spef [string map [list %s $tag] $spef_pattern]
    if {![file exists $spef]} {
        stage_error "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}
set report [open $reports_dir/eco_before.txt w]
write_slack_figures $report
close $report

# Connections and places of every net before the edits
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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

# Edits
# Only misses are mended here: ends that meet hold get no padding.
global_route -start_incremental
if {[info exists env(ECO_EDITS)] && $env(ECO_EDITS) ne ""} {
    source $env(ECO_EDITS)
} else {
    repair_design
    repair_timing -setup -setup_margin 0
    repair_hold -hold_margin $hold_margin -hold_missed_only
}

# Only new and resized cells move
foreach inst $kept {
    if {[$inst isValid]} { $inst setPlacementStatus LOCKED }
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

# Fill, as in the final stage
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/eco_legality.txt
check_supplies
set violations [routing_violations $reports_dir/eco_drc_final.rpt]
if {$violations > 0} {
    write_db $results_dir/eco_failed.odb
    stage_error "$violations routing violations are left, see $reports_dir/eco_drc_final.rpt"
}
set antennas [check_antennas -report_file $reports_dir/eco_antennas.txt]
if {$antennas > 0} {
    stage_error "$antennas antenna violations, see $reports_dir/eco_antennas.txt"
}

save_stage eco

# Timing on extracted wires
write_extracted_timing eco [list nets_rerouted $touched]
