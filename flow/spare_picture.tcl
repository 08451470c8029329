# Picture of the final layout with its spare clusters marked, one ring a
# cluster, coloured by where it stands, drawn from the DEF and the placement
# stage's spare report (reports/spares.txt)

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Clusters: tag, origin (grid or unit), mix and placed centre
set clusters {}
set report [open $env(SPARE_REPORT)]
while {[gets $report line] >= 0} {
    if {[string match "#*" $line] || ![regexp "^${spare_prefix}c\[0-9\]+ " $line]} { continue }
    lassign $line tag origin clock mix wx wy x y
    lappend clusters [list $tag $origin $mix $x $y]
}
close $report
if {[llength $clusters] == 0} {
    error "spare picture: no cluster in $env(SPARE_REPORT)"
}

# Each cluster's cells must be in the layout
foreach cluster $clusters {
    lassign $cluster tag
    if {[$block findInst ${tag}_tielo] eq "NULL"} {
        error "spare picture: no ${tag}_tielo in $env(DEF_FILE)"
    }
}

set groups {
    {u_regs #ff4040 "register block (richer mix)"}
    {unit #ffd000 "node writer, arrival, ingress, APB"}
    {grid #40c0ff "grid"}
}
proc group_of {origin} {
    if {$origin eq "u_regs" || $origin eq "grid"} { return $origin }
    return unit
}

gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false

    set counts [dict create]
    foreach cluster $clusters {
        lassign $cluster tag origin mix x y
        set group [group_of $origin]
        set colour [lindex [lsearch -inline -index 0 $groups $group] 1]
        # A cluster without its flop gets an open ring, one with it a ring
        # and a dot
        add_label -position [list $x $y] -anchor center -color $colour -size 30 "\u25ef"
        if {![string match *-noflop $mix]} {
            add_label -position [list $x $y] -anchor center -color $colour -size 12 "\u25cf"
        }
        dict incr counts $group
    }

    set legend_x [expr {$die_width + 6.0}]
    set legend_y [expr {$die_height - 8.0}]
    foreach group $groups {
        lassign $group name colour title
        set number [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        add_label -position [list $legend_x $legend_y] -anchor {left center} -color $colour -size 16 \
            "\u25ef $title ($number)"
        set legend_y [expr {$legend_y - 9.0}]
    }
    add_label -position [list $legend_x $legend_y] -anchor {left center} -color #e0e0e0 -size 16 \
        "\u25cf the cluster holds a spare flop"

    save_image -width 2000 -area [list 0 0 [expr {$die_width + 90.0}] $die_height] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE_FILE)
} false
puts "spare picture: [llength $clusters] clusters, $env(IMAGE_FILE)"
