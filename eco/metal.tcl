# Metal-only ECO on a release's final database: the change, mapped onto the
# spare kinds, is wired to the nearest free spares and routed again

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_report.tcl]

set eco $env(ECO_NAME)
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $eco]} {
    stage_error "ECO name '$eco' is not a plain word"
}
set reach $env(ECO_REACH)

read_kit_corners
read_db $env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Parasitics per corner
dict for {corner tag} $corner_tags {
    read_spef -corner $corner $env(ECO_START_SPEF)
}
# Every cell's master, place, orientation and status, for the check at the end
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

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

set start_states [cell_states]
set before [net_signatures]
global_route -start_incremental

# The change
source $env(ECO_CHANGE)

# Worst setup and hold slack at pins, per corner: lines for the reports,
# and the misses
proc pin_slack {pin_names} {
    global corner_tags
    set lines {}
    set missed {}
    foreach name $pin_names {
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set pin [get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
        foreach corner [dict keys $corner_tags] {
            foreach {check delay} {setup max hold min} {
                # One path comes back for each path group (the clock's, and the
                # crossings' maximum delays), so the worst is their least
                set paths [find_timing_paths -to $pin -path_delay $delay -scene $corner]
                if {[llength $paths] == 0} {
                    lappend lines "$name $corner $check unconstrained"
                    continue
                }
                set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
                lappend lines [format "%s %s %s %.1f ps" $name $corner $check $slack]
                if {$slack < 0} { lappend missed [format "%s %s %s %.1f ps" $name $corner $check $slack] }
            }
        }
    }
    return [list $lines $missed]
}

# Slack before the change, at the changed pins that the start has
set register_names [lmap entry $metal_registers {lindex $entry 0}]
set start_pins {}
foreach entry $metal_endpoints {
    set endpoint [lindex $entry 0]
    if {[file dirname $endpoint] ni $register_names} { lappend start_pins $endpoint }
}
set report [open $reports_dir/${eco}_before.txt w]
write_slack_figures $report
foreach line [lindex [pin_slack $start_pins] 0] { puts $report "changed pin $line" }
close $report

proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc um {value} { return [expr {double($value) / $::dbu}] }
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    if {$net eq "NULL"} { stage_error "no net $name in the start database" }
    return $net
}
proc find_pin {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { stage_error "'$name' is not a pin" }
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { stage_error "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stage_error "no pin $pin_name on $inst_name" }
    return $iterm
}

# Where a net is driven from: its driving cell, or its port
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [cell_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    stage_error "net [$net getName] has no driver"
}

# Free spares by master, and each cluster's ties
# A spare gate is free while its output is open, and a spare flop while its
# D is on its cluster's low tie.
set cluster_ties [dict create]
set spare_cells {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}c\[0-9\]+)_" [$inst getName] -> cluster]} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master -> level]} {
        set output [$inst findITerm [expr {$level eq "LO" ? "L" : "H"}]]
        dict set cluster_ties $cluster [string tolower $level] [$output getNet]
        dict set cluster_ties $cluster [string tolower $level]_cell $inst
    } else {
        lappend spare_cells [list $inst $cluster $master]
    }
}
set free [dict create]
foreach item $spare_cells {
    lassign $item inst cluster master
    if {[string match SDFH* $master]} {
        set d_net [[$inst findITerm D] getNet]
        if {$d_net eq "NULL" || ![dict exists $cluster_ties $cluster lo] || $d_net ne [dict get $cluster_ties $cluster lo]} {
            continue
        }
    } else {
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
        }
        if {!$open} { continue }
    }
    dict lappend free $master $inst
}
set spare_flop_master ""
foreach master [dict keys $free] {
    if {[string match SDFH* $master]} { set spare_flop_master $master }
}
if {[llength $metal_registers] > 0 && $spare_flop_master eq ""} {
    stage_error "the change has new registers, and no spare flop is free"
}
dict for {master insts} $free {
    puts "Metal ECO: [llength $insts] free $master"
}

# Cone position: the endpoints that are in the start database and the
# first place each taken-over net could come from
set cone_points {}
foreach entry $metal_endpoints {
    lassign $entry endpoint kind target
    if {![regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} { stage_error "'$endpoint' is not a pin" }
    set inst [$block findInst [db_name $inst_name]]
    if {$inst ne "NULL"} { lappend cone_points [cell_centre $inst] }
}
foreach gate $metal_gates {
    foreach {pin kind target} [lindex $gate 2] {
        if {$kind eq "layout"} { lappend cone_points [net_source [find_net [lindex $target 0]]] }
    }
}
if {[llength $cone_points] == 0} { stage_error "the change touches nothing in the start database" }
set sum_x 0.0
set sum_y 0.0
foreach point $cone_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set cone [list [expr {$sum_x / [llength $cone_points]}] [expr {$sum_y / [llength $cone_points]}]]
puts [format "Metal ECO: cone at (%.1f, %.1f) um" [um [lindex $cone 0]] [um [lindex $cone 1]]]

# Each taken-over net comes from the candidate whose driver lies nearest the
# cone (synthesis' buffered copies of one signal are all candidates)
set chosen [dict create]
proc layout_net {candidates} {
    global chosen cone
    if {[dict exists $chosen $candidates]} { return [dict get $chosen $candidates] }
    set best ""
    foreach name $candidates {
        set net [find_net $name]
        set d [distance [net_source $net] $cone]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
    }
    dict set chosen $candidates [lindex $best 1]
    return [lindex $best 1]
}

# Places wanted
# Gates and new registers are nodes. Each goes to the mean of the start
# cells that it connects to and of its neighbours in the change, as the
# functional ECO places its new cells.
set nodes {}
set fixed [dict create]
set links [dict create]
proc node_link {a b} {
    global links
    dict lappend links $a $b
    dict lappend links $b $a
}
set net_nodes [dict create]
foreach gate $metal_gates {
    lassign $gate name master pins
    lappend nodes "gate:$name"
    dict set fixed "gate:$name" {}
    foreach {pin kind target} $pins {
        switch $kind {
            layout { dict lappend fixed "gate:$name" [net_source [layout_net $target]] }
            new { dict lappend net_nodes $target "gate:$name" }
            register { node_link "gate:$name" "register:$target" }
        }
    }
}
foreach entry $metal_registers {
    lassign $entry name clock
    lappend nodes "register:$name"
    if {![dict exists $fixed "register:$name"]} { dict set fixed "register:$name" {} }
}
foreach entry $metal_endpoints {
    lassign $entry endpoint kind target
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    set register ""
    foreach item $metal_registers {
        if {[lindex $item 0] eq $inst_name} { set register "register:$inst_name" }
    }
    if {$register ne ""} {
        switch $kind {
            layout { dict lappend fixed $register [net_source [layout_net $target]] }
            new { dict lappend net_nodes $target $register }
        }
        continue
    }
    set place [cell_centre [[find_pin $endpoint] getInst]]
    if {$kind eq "new" && [dict exists $net_nodes $target]} {
        foreach node [dict get $net_nodes $target] { dict lappend fixed $node $place }
    }
}
dict for {net members} $net_nodes {
    set members [lsort -unique $members]
    for {set i 0} {$i < [llength $members]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
            node_link [lindex $members $i] [lindex $members $j]
        }
    }
}
set wanted [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach node $nodes {
        set points [dict get $fixed $node]
        if {[dict exists $links $node]} {
            foreach other [lsort -unique [dict get $links $node]] {
                if {[dict exists $wanted $other]} { lappend points [dict get $wanted $other] }
            }
        }
        if {[llength $points] == 0} { continue }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set wanted $node [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Binding
# New registers first, since a cluster holds one flop, then the gates with
# one form, then the ANDs that may also take an AND-OR spare with a term
# tied low (the specification's mapping rule), each in the order of the
# change. A gate takes the nearest free spare of any of its forms within
# the reach of its wanted place.
set forms [dict create]
foreach gate $metal_gates {
    lassign $gate name master pins stand_ins
    dict set forms "gate:$name" [concat [list [list $master $pins]] $stand_ins]
}
set needed [dict create]
foreach gate $metal_gates {
    dict incr needed [join [lmap form [dict get $forms "gate:[lindex $gate 0]"] {lindex $form 0}] " or "]
}
set bound [dict create]
set bound_form [dict create]
set binding_lines {}
proc free_within {masters port point radius} {
    global free dbu
    set count 0
    foreach master $masters {
        if {![dict exists $free $master]} { continue }
        foreach inst [dict get $free $master] {
            if {$port ne "" && [flop_port $inst] ne $port} { continue }
            if {[distance [cell_centre $inst] $point] <= $radius * $dbu} { incr count }
        }
    }
    return $count
}
# A spare flop serves only a register of its own clock. It keeps its scan
# chain, so one moved to another clock would shift across clocks: the APB
# block's pclk flop, moved onto clk in rehearsal R77, missed hold from
# scan_en by 9.7 ps at FF.
set register_ports [dict create]
foreach entry $metal_registers {
    lassign $entry name target
    if {[string match port:* $target]} {
        dict set register_ports "register:$name" [string range $target 5 end]
    } elseif {[regexp {^(.*)/GCLK$} $target -> gate_name]} {
        set gate [$block findInst [db_name $gate_name]]
        if {$gate eq "NULL"} { stage_error "no clock gate $gate_name for $name" }
        dict set register_ports "register:$name" [clock_port [[$gate findITerm GCLK] getNet]]
    } else {
        stage_error "clock of $name comes from $target, neither a clock gate nor a port"
    }
}
proc flop_port {inst} {
    global flop_ports
    if {![dict exists $flop_ports $inst]} {
        dict set flop_ports $inst [clock_port [[$inst findITerm CLK] getNet]]
    }
    return [dict get $flop_ports $inst]
}
set flop_ports [dict create]
dict for {node port} $register_ports { dict incr needed "$spare_flop_master on $port" }

set single {}
set flexible {}
foreach gate $metal_gates {
    set node "gate:[lindex $gate 0]"
    if {[llength [dict get $forms $node]] > 1} { lappend flexible $node } else { lappend single $node }
}
set order [concat [lmap entry $metal_registers {string cat "register:" [lindex $entry 0]}] $single $flexible]
foreach node $order {
    set port ""
    if {[string match register:* $node]} {
        set node_forms [list [list $spare_flop_master {}]]
        set port [dict get $register_ports $node]
    } else {
        set node_forms [dict get $forms $node]
    }
    set masters [lmap form $node_forms {lindex $form 0}]
    if {![dict exists $wanted $node]} { stage_error "$node connects to nothing placed" }
    set place [dict get $wanted $node]
    set best ""
    set best_distance 0
    set best_form ""
    foreach form $node_forms {
        set master [lindex $form 0]
        if {![dict exists $free $master]} { continue }
        foreach inst [dict get $free $master] {
            if {$port ne "" && [flop_port $inst] ne $port} { continue }
            set d [distance [cell_centre $inst] $place]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
                set best_form $form
            }
        }
    }
    set kinds [join $masters " or "]
    if {$port ne ""} { append kinds " on $port" }
    if {$best eq "" || $best_distance > $reach * $dbu} {
        set nearest [expr {$best eq "" ? "none is free" : [format "the nearest free one is %s at %.1f um" [$best getName] [um $best_distance]]}]
        stage_error [format "no free %s within %.1f um of (%.1f, %.1f) um for %s; the change needs %d of that kind, %d are free within %.1f um of the cone at (%.1f, %.1f) um, and %s" \
            $kinds $reach [um [lindex $place 0]] [um [lindex $place 1]] $node [dict get $needed $kinds] \
            [free_within $masters $port $cone $reach] $reach [um [lindex $cone 0]] [um [lindex $cone 1]] $nearest]
    }
    set master [lindex $best_form 0]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set bound $node $best
    dict set bound_form $node $best_form
    set stands_for [expr {$master ne [lindex $masters 0] ? " in place of [lindex $masters 0]" : ""}]
    lappend binding_lines [format "%s %s for %s%s, %.1f um from its place, %.1f um from the cone" \
        [$best getName] $master $node $stands_for [um $best_distance] [um [distance [cell_centre $best] $cone]]]
}

# Wiring
# Spares and their ties are dont_touch, which also bars a change of their
# connections, so the flag is lifted for the edit and set again after it.
set touched_insts {}
set touched_nets {}
proc edit_inst {inst} {
    global touched_insts
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touched_insts $inst
    }
}
proc edit_net {net} {
    global touched_nets
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend touched_nets $net
    }
}
proc change_net {name} {
    global eco block
    set net [$block findNet "${eco}_$name"]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block "${eco}_$name"] }
    return $net
}
proc cluster_of {inst} {
    global spare_prefix
    regexp "^(${spare_prefix}c\[0-9\]+)_" [$inst getName] -> cluster
    return $cluster
}
proc nearest_tie {level point} {
    global cluster_ties
    set best ""
    dict for {cluster ties} $cluster_ties {
        if {![dict exists $ties $level]} { continue }
        set d [distance [cell_centre [dict get $ties ${level}_cell]] $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d [dict get $ties $level]] }
    }
    if {$best eq ""} { stage_error "no spare tie cell gives $level" }
    return [lindex $best 1]
}
proc register_output {name} {
    global bound
    return [[[dict get $bound "register:$name"] findITerm QN] getNet]
}
proc target_net {kind target inst} {
    switch $kind {
        layout { return [layout_net $target] }
        new { return [change_net $target] }
        register { return [register_output $target] }
        tie {
            if {[string match ${::spare_prefix}* [$inst getName]] && [dict exists $::cluster_ties [cluster_of $inst] $target]} {
                return [dict get $::cluster_ties [cluster_of $inst] $target]
            }
            return [nearest_tie $target [cell_centre $inst]]
        }
    }
    stage_error "unknown connection kind $kind"
}
proc rewire {iterm net} {
    edit_inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq $net} { return }
    if {$old ne "NULL"} {
        edit_net $old
        $iterm disconnect
    }
    edit_net $net
    $iterm connect $net
}

foreach gate $metal_gates {
    set name [lindex $gate 0]
    lassign [dict get $bound_form "gate:$name"] master pins
    set inst [dict get $bound "gate:$name"]
    foreach {pin kind target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { stage_error "$master has no pin $pin" }
        rewire $iterm [target_net $kind $target $inst]
    }
}
foreach entry $metal_endpoints {
    lassign $entry endpoint kind target
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    if {$inst_name in $register_names} {
        set iterm [[dict get $bound "register:$inst_name"] findITerm $pin_name]
    } else {
        set iterm [find_pin $endpoint]
    }
    rewire $iterm [target_net $kind $target [$iterm getInst]]
}

# Clocks of the new registers
# A spare flop leaves its own leaf for the leaf nearest to it below the
# clock gate that the change names, or on the clock's ungated part, and
# keeps its leaf where that already is one of them.
proc leaf_group {net} {
    set gate [gate_of $net]
    if {[string match ungated:* $gate]} { return "port:[clock_port $net]" }
    return $gate
}
set clock_leaves {}
if {[llength $metal_registers] > 0} {
    set leaves_of_group [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { continue }
        dict lappend leaves_of_group [leaf_group $net] $net
    }
    foreach entry $metal_registers {
        lassign $entry name target
        set inst [dict get $bound "register:$name"]
        if {[string match port:* $target]} {
            set group $target
        } elseif {[regexp {^(.*)/GCLK$} $target -> gate_name]} {
            set group [db_name $gate_name]
        } else {
            stage_error "clock of $name comes from $target, neither a clock gate nor a port"
        }
        if {![dict exists $leaves_of_group $group]} { stage_error "no clock leaf below $target" }
        set leaves [lsort -unique [dict get $leaves_of_group $group]]
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] in $leaves} {
            lappend clock_leaves "[$inst getName] for $name keeps [[$iterm getNet] getName]"
            continue
        }
        set best ""
        set best_distance 0
        foreach net $leaves {
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} { continue }
                set d [distance [cell_centre [$sink getInst]] [cell_centre $inst]]
                if {$best eq "" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
        }
        rewire $iterm $best
        lappend clock_leaves "[$inst getName] for $name on [$best getName]"
    }
}

foreach inst [lsort -unique $touched_insts] { $inst setDoNotTouch 1 }
foreach net [lsort -unique $touched_nets] { $net setDoNotTouch 1 }

# Wires of every net whose pins changed are routed again
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
}
dict for {name pins} $before {
    if {![dict exists $after $name]} { stage_error "net $name was removed" }
}
puts "Metal ECO: [llength $rerouted] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports_dir/${eco}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Checks of the routing, as in the final stage
set violations [routing_violations $reports_dir/${eco}_drc_final.rpt]
if {$violations > 0} {
    write_db $results_dir/${eco}_failed.odb
    stage_error "$violations routing violations are left, see $reports_dir/${eco}_drc_final.rpt"
}
set antennas [check_antennas -report_file $reports_dir/${eco}_antennas.txt]
if {$antennas > 0} {
    write_db $results_dir/${eco}_failed.odb
    stage_error "$antennas antenna violations, which a metal-only change cannot mend with diodes, see $reports_dir/${eco}_antennas.txt"
}

# Base layers
# Cells, masters, places, orientations and placement status must be the
# start's exactly: only connections may differ.
set end_states [cell_states]
set differences {}
dict for {name state} $start_states {
    if {![dict exists $end_states $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $end_states $name] ne $state} {
        lappend differences "$name was {$state}, is {[dict get $end_states $name]}"
    }
}
dict for {name state} $end_states {
    if {![dict exists $start_states $name]} { lappend differences "$name added ([lindex $state 0])" }
}
if {[llength $differences] > 0} {
    foreach line [lrange $differences 0 19] { puts "Error: $line" }
    write_db $results_dir/${eco}_failed.odb
    stage_error "[llength $differences] cells differ from the start database in more than their connections"
}
puts "Metal ECO: [dict size $end_states] cells, all with the start's master, place and orientation"

save_stage $eco
# The copy keeps the start's date, which would leave make taking the stage
# for out of date
file copy -force $env(ECO_START_CHAINS) $results_dir/scan_chains.txt
file mtime $results_dir/scan_chains.txt [clock seconds]

# Timing on extracted wires
write_extracted_timing $eco [list cells_added 0 cells_removed 0 spares_used [dict size $bound] \
    nets_rerouted [llength $rerouted]]

# Slack at the pins that the change drives
set end_pins {}
foreach entry $metal_endpoints {
    set endpoint [lindex $entry 0]
    regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name
    if {$inst_name in $register_names} {
        set endpoint "[[dict get $bound "register:$inst_name"] getName]/$pin_name"
    }
    lappend end_pins $endpoint
}
lassign [pin_slack $end_pins] endpoint_slack missed

# What changed
set change [open $reports_dir/${eco}_change.txt w]
puts $change "spares used: [dict size $bound] ([llength $metal_registers] flops), cells added 0, removed 0, moved 0"
puts $change "reach: $reach um"
puts $change [format "cone at (%.2f, %.2f) um" [um [lindex $cone 0]] [um [lindex $cone 1]]]
puts $change "nets routed again: [llength $rerouted]"
puts $change "registers:"
foreach entry $metal_registers {
    set inst [dict get $bound "register:[lindex $entry 0]"]
    puts $change "  [$inst getName] [[$inst getMaster] getName] for [lindex $entry 0]"
}
puts $change "logic cells:"
foreach gate $metal_gates {
    set inst [dict get $bound "gate:[lindex $gate 0]"]
    puts $change "  [$inst getName] [[$inst getMaster] getName] for [lindex $gate 0]"
}
puts $change "repair cells:"
puts $change "bindings:"
foreach line $binding_lines { puts $change "  $line" }
puts $change "clock leaves:"
foreach line $clock_leaves { puts $change "  $line" }
puts $change "endpoint slack:"
foreach line $endpoint_slack { puts $change "  $line" }
puts $change "nets routed again:"
foreach name [lsort $rerouted] { puts $change "  $name" }
close $change

# The results of a miss are kept under the failed name, so that make does
# not take them for a finished stage
if {[llength $missed] > 0} {
    foreach line $missed { puts "Error: slack missed at $line" }
    foreach suffix {odb def v spef} {
        file rename -force $results_dir/$eco.$suffix $results_dir/${eco}_failed.$suffix
    }
    stage_error "[llength $missed] checks of the changed pins miss, see $reports_dir/${eco}_change.txt"
}
