# Functional ECO on a release's final database: the netlist change found by
# eco/find_change.py, placed beside its logic with every other cell locked,
# stitched into the scan chains, repaired where it touched, then routed
# incrementally, filled and extracted

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_report.tcl]

# The ECO's name prefixes its new cells and nets and names its files
set eco $env(ECO_NAME)
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $eco]} {
    stage_error "ECO name '$eco' is not a plain word"
}

read_kit_corners
read_db $env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics per corner
# The start's own extraction serves both corners, as in the final stage.
dict for {corner tag} $corner_tags {
    read_spef -corner $corner $env(ECO_START_SPEF)
}
set report [open $reports_dir/${eco}_before.txt w]
write_slack_figures $report
close $report

# Connections and places of every signal net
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
set kept_names {}
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend kept_names [$inst getName] }
}
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# The change
source $env(ECO_CHANGE)

# Database names escape the brackets of a register's bit
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc eco_name {name} {
    global eco
    set dot [string last . $name]
    return [db_name "[string range $name 0 $dot]${eco}_[string range $name [expr {$dot + 1}] end]"]
}

proc sequential_master {name} { return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $name] }

# The net that a leaf of the changed logic names in the start database
proc leaf_net {leaf} {
    global block
    if {[string match port:* $leaf]} {
        set bterm [$block findBTerm [string range $leaf 5 end]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stage_error "no net at $leaf" }
        return [$bterm getNet]
    }
    if {![regexp {^(.*)/([^/]+)$} $leaf -> inst_name pin_name]} {
        stage_error "leaf '$leaf' is neither a port nor a pin"
    }
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { stage_error "no instance $inst_name for leaf $leaf" }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name "$inst_name.$pin_name"]]
        $iterm connect $net
    }
    return $net
}

proc changed_net {name} {
    global block
    set net [$block findNet [eco_name $name]]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block [eco_name $name]] }
    return $net
}

# New registers, as the scan twin of the synthesized flop
set added {}
set added_registers {}
foreach entry $eco_registers {
    lassign $entry name master pins
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive library]} {
        stage_error "register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$library] [db_name $name]]
    [$inst findITerm QN] connect [changed_net [dict get $pins QN]]
    lappend added $inst
    lappend added_registers $inst
}

# Logic cells of the changed cones
set added_logic {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { stage_error "no master $master" }
    set inst [odb::dbInst_create $block $lib_master [eco_name $name]]
    lappend added $inst
    lappend added_logic $inst
    foreach {pin kind target} $pins {
        set net [expr {$kind eq "leaf" ? [leaf_net $target] : [changed_net $target]}]
        [$inst findITerm $pin] connect $net
    }
}

# Endpoints move to their new logic, except clock pins, which wait for
# their leaves until the new cells are placed
set old_nets {}
set clock_endpoints {}
foreach entry $eco_endpoints {
    lassign $entry endpoint kind target
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { stage_error "no endpoint instance $inst_name" }
    if {$pin_name eq "CLK"} {
        lappend clock_endpoints [list $inst $target]
        continue
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
    }
    $iterm connect [expr {$kind eq "leaf" ? [leaf_net $target] : [changed_net $target]}]
}

# Dead logic behind the old endpoints
set removed {}
proc sweep {net} {
    global removed
    if {[llength [$net getBTerms]] > 0} { return }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[sequential_master [[$inst getMaster] getName]] || [llength [$inst getITerms]] == 0} { return }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        if {[$input getSigType] ni {POWER GROUND}} { sweep $input }
    }
}
foreach net [lsort -unique $old_nets] { sweep $net }
puts "ECO: [llength $added] cells added, [llength $removed] removed"

# Cells of a list of names that are still there
proc present {names} {
    global block
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend found $inst }
    }
    return $found
}
set kept [present $kept_names]

# Places
# Each new cell starts at the mean place of the start cells on its nets, and
# cells that meet only new cells move to the mean of their neighbours.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach inst $added { dict set is_new [$inst getName] 1 }
set place [dict create]
foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} { lappend neighbours $other_inst }
        }
    }
    dict set place [$inst getName] [lsort -unique $neighbours]
}
set first_place [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $place [$inst getName]] {
            set other_name [$other getName]
            if {[dict exists $is_new $other_name]} {
                if {![dict exists $first_place $other_name]} { continue }
                lassign [dict get $first_place $other_name] x y
            } else {
                lassign [cell_centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set first_place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $first_place [$inst getName]]} { stage_error "[$inst getName] has no placed neighbour" }
    lassign [dict get $first_place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clocks of the new registers
# Each hangs on the leaf net whose sinks lie nearest, among the leaves below
# its clock gate, or among the ungated leaves of its clock port.
proc leaf_group {net} {
    set gate [gate_of $net]
    if {[string match ungated:* $gate]} { return "port:[clock_port $net]" }
    return $gate
}
set leaves_of_group [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    dict lappend leaves_of_group [leaf_group $net] $net
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set clock_leaves {}
foreach item $clock_endpoints {
    lassign $item inst target
    if {[string match port:* $target]} {
        set group $target
    } elseif {[regexp {^(.*)/GCLK$} $target -> gate_name]} {
        set group [db_name $gate_name]
    } else {
        stage_error "clock of [$inst getName] comes from $target, neither a clock gate nor a port"
    }
    if {![dict exists $leaves_of_group $group]} { stage_error "no clock leaf below $target" }
    set best ""
    set best_distance 0
    foreach net [lsort -unique [dict get $leaves_of_group $group]] {
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} { continue }
            set d [distance [cell_centre [$sink getInst]] [cell_centre $inst]]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $best
    lappend clock_leaves "[$inst getName] [$best getName]"
}

# Scan
# Each new flop joins a shortest chain of its clock, so that the core chains
# stay within one flop of each other, between the two neighbours of a link
# that lie nearest to it. It takes the scan enable of the link's first flop.
set chains [dict create]
set chain_clock [dict create]
set chain_file [open $env(ECO_START_CHAINS)]
set chain_header {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} { lappend chain_header $line; continue }
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $chain_file
set scan_links {}
set chains_used {}
foreach inst $added_registers {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set shortest ""
    dict for {chain names} $chains {
        if {[dict get $chain_clock $chain] ne $clock} { continue }
        if {$shortest eq "" || [llength $names] < $shortest} { set shortest [llength $names] }
    }
    if {$shortest eq ""} { stage_error "no scan chain on clock '$clock' for [$inst getName]" }
    set here [cell_centre $inst]
    set best {}
    dict for {chain names} $chains {
        if {[dict get $chain_clock $chain] ne $clock || [llength $names] != $shortest} { continue }
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set first [$block findInst [lindex $names $index]]
            set second [$block findInst [lindex $names [expr {$index + 1}]]]
            set d [expr {[distance [cell_centre $first] $here] + [distance [cell_centre $second] $here]}]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $chain $index] }
        }
    }
    if {$best eq ""} { stage_error "no link of a scan chain on '$clock' takes [$inst getName]" }
    lassign $best d chain index
    set names [dict get $chains $chain]
    set first [$block findInst [lindex $names $index]]
    set second [$block findInst [lindex $names [expr {$index + 1}]]]
    set link_net [[$second findITerm SI] getNet]
    [$second findITerm SI] disconnect
    [$inst findITerm SI] connect $link_net
    [$second findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$first findITerm SE] getNet]
    dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
    lappend chains_used $chain
    lappend scan_links "[$inst getName] chain $chain after [$first getName]"
}

# The chain file keeps the start's header lines, an ECO's among them, and
# adds its own before the column line
set chain_file [open $results_dir/scan_chains.txt w]
foreach line [lrange $chain_header 0 end-1] { puts $chain_file $line }
puts $chain_file "# ECO $eco added [llength $added_registers] flops to chains [lsort -integer -unique $chains_used]"
puts $chain_file [lindex $chain_header end]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $chain] {
        puts $chain_file "$chain\t[dict get $chain_clock $chain]\t$position\t$name"
        incr position
    }
}
close $chain_file
global_connect

# Repair, on what the change touched
# Every start cell and every net that kept its pins is held, so that sizing
# and buffering act on the new logic and its nets alone. Only hold misses
# are mended, as in the route stage.
set during [net_signatures]
set free_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $during $name]} {
        $net setDoNotTouch 1
    } else {
        incr free_nets
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
set added_names [lmap inst $added {$inst getName}]
set register_names [lmap inst $added_registers {$inst getName}]
set logic_names [lmap inst $added_logic {$inst getName}]
puts "ECO: repair on $free_nets nets"
repair_design
repair_timing -setup -setup_margin 0
repair_hold -hold_margin $hold_margin -hold_missed_only
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $kept {
    $inst setDoNotTouch 0
}

# Only new cells move
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Repair can take out a copied buffer, so the new cells are looked up again
set added [present $added_names]
set added_registers [present $register_names]
set added_logic [present $logic_names]
set repair_added [expr {[llength [$block getInsts]] - $start_cells - [llength $added] + [llength $removed]}]
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![dict exists $is_new $name]} {
        lappend repair_cells "$name [[$inst getMaster] getName]"
    }
}
set moved_by_legalizing {}
foreach inst $added {
    lassign [dict get $first_place [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    lappend moved_by_legalizing [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double([$block getDbUnitsPerMicron])}]
}
set moved_by_legalizing [lsort -real $moved_by_legalizing]

# Wires of every net whose pins changed or moved are routed again
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
}
puts "ECO: [llength $rerouted] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/${eco}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill, as in the final stage
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/${eco}_legality.txt
check_supplies
set violations [routing_violations $reports_dir/${eco}_drc_final.rpt]
if {$violations > 0} {
    write_db $results_dir/${eco}_failed.odb
    stage_error "$violations routing violations are left, see $reports_dir/${eco}_drc_final.rpt"
}
set antennas [check_antennas -report_file $reports_dir/${eco}_antennas.txt]
if {$antennas > 0} {
    stage_error "$antennas antenna violations, see $reports_dir/${eco}_antennas.txt"
}

save_stage $eco

# What changed
set change [open $reports_dir/${eco}_change.txt w]
puts $change "cells of the change: [llength $added] added ([llength $added_registers] registers), [llength $removed] removed"
puts $change "cells added by repair: $repair_added"
puts $change "nets routed again: [llength $rerouted]"
puts $change [format "legalizing moved the new cells from their first places by %.2f um in the median, %.2f um at most" \
    [lindex $moved_by_legalizing [expr {[llength $moved_by_legalizing] / 2}]] [lindex $moved_by_legalizing end]]
puts $change "registers:"
foreach inst $added_registers { puts $change "  [$inst getName] [[$inst getMaster] getName]" }
puts $change "logic cells:"
foreach inst $added_logic { puts $change "  [$inst getName] [[$inst getMaster] getName]" }
puts $change "repair cells:"
foreach line $repair_cells { puts $change "  $line" }
puts $change "removed:"
foreach name $removed { puts $change "  $name" }
puts $change "clock leaves:"
foreach line $clock_leaves { puts $change "  $line" }
puts $change "scan links:"
foreach line $scan_links { puts $change "  $line" }
close $change

# Timing on extracted wires
write_extracted_timing $eco [list cells_added [expr {[llength $added] + $repair_added}] cells_removed [llength $removed] \
    nets_rerouted [llength $rerouted]]
