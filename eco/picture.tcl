# Picture of an ECO layout: the cells that the ECO added, over the placed block

source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_lefs
read_def $env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Cell names of each section of the ECO stage's change report, kept as the
# database writes them (brackets escaped)
set sections [dict create]
set section ""
set report [open $env(CHANGE_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^(\S.*):$} $line -> heading]} {
        set section $heading
        dict set sections $section {}
    } elseif {$section ne "" && [regexp {^  (\S+)} $line -> name]} {
        dict lappend sections $section $name
    } else {
        set section ""
    }
}
close $report

# A metal-only ECO adds no cell: its groups are the spares that it wires up
if {[info exists env(ECO_MODE)] && $env(ECO_MODE) eq "metal"} {
    set titles {"spare gates used" "spare flops used" "repair cells"}
} else {
    set titles {"new logic" "new registers" "repair cells"}
}
set groups [list \
    [list [lindex $titles 0] [dict get $sections "logic cells"]  0 #00ff00] \
    [list [lindex $titles 1] [dict get $sections registers]      4 #ff0000] \
    [list [lindex $titles 2] [dict get $sections "repair cells"] 2 #00ffff]]

gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false

    foreach group $groups {
        lassign $group title names highlight colour
        foreach name $names {
            if {[select -type Inst -name $name -highlight $highlight] != 1} {
                error "$title: no single cell $name in $env(DEF_FILE)"
            }
        }
        puts [format "%-16s %4d cells" $title [llength $names]]
    }
    gui::clear_selections

    # A cell is well under a pixel at this scale, so each gets a ring
    foreach group $groups {
        lassign $group title names highlight colour
        foreach name $names {
            set box [[$block findInst [string map {\\ ""} $name]] getBBox]
            add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -anchor center -color $colour -size 28 "\u25ef"
        }
    }

    set legend_x [expr {$die_width + 6.0}]
    set legend_y [expr {$die_height - 8.0}]
    foreach group $groups {
        lassign $group title names highlight colour
        add_label -position [list $legend_x $legend_y] -anchor {left center} -color $colour -size 16 \
            "\u25a0 $title ([llength $names])"
        set legend_y [expr {$legend_y - 9.0}]
    }
    add_label -position [list $legend_x $legend_y] -anchor {left center} -color #a0a0a4 -size 16 \
        "\u25a1 cells of the start layout"

    save_image -width 2000 -area [list 0 0 [expr {$die_width + 80.0}] $die_height] $env(IMAGE_FILE)
} false
