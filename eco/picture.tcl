# Picture of the ECO layout: the cells that ECO 1 added, over the placed block

source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_lefs
read_def $env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The hold cells of the ECO's repair, as its change report lists them
set hold_names {}
set report [open $env(CHANGE_REPORT)]
set in_list 0
while {[gets $report line] >= 0} {
    if {[string match "repair cells:" $line]} { set in_list 1; continue }
    if {$in_list && [string match "  *" $line]} { lappend hold_names [lindex $line 0]; continue }
    set in_list 0
}
close $report

# Added cells: the copied logic (named eco1_ after its unit), the new flops
# and the delay cells that the ECO's hold repair placed
set groups [list \
    [list "copied read and slot logic" {*eco1_*}                 0 #00ff00] \
    [list "slot field flops"           {u_regs.err_slot_last*}   4 #ff0000] \
    [list "ECO hold cells"             $hold_names               2 #00ffff]]

gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false

    foreach group $groups {
        lassign $group name patterns highlight colour
        set count 0
        foreach pattern $patterns {
            incr count [select -type Inst -name $pattern -highlight $highlight]
        }
        if {$count == 0} {
            error "no cells of $name ($patterns)"
        }
        puts [format "%-28s %4d cells" $name $count]
    }
    gui::clear_selections

    set legend_x [expr {$die_width + 6.0}]
    set legend_y [expr {$die_height - 8.0}]
    foreach group $groups {
        lassign $group name patterns highlight colour
        add_label -position [list $legend_x $legend_y] -anchor {left center} -color $colour -size 16 "\u25a0 $name"
        set legend_y [expr {$legend_y - 9.0}]
    }
    add_label -position [list $legend_x $legend_y] -anchor {left center} -color #a0a0a4 -size 16 \
        "\u25a1 release 1.2's cells"

    save_image -width 2000 -area [list 0 0 [expr {$die_width + 80.0}] $die_height] $env(IMAGE_FILE)
} false
