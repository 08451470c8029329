# Placement picture with the standard cells coloured by unit

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $env(DEF_FILE)

# Units: legend name, instance patterns, highlight group, legend colour
# The names keep the DEF's escaped brackets, so a lane index is matched
# with two wildcards on each side (g_lane\[0\]). The colours are those of
# the GUI's highlight groups.
set units {
    {ingress             {u_ingress*}             4  #ff0000}
    {"arrival stage"     {u_arrival*}             12 #ffc0cb}
    {"box/child store"   {u_box_store*}           2  #00ffff}
    {union               {u_union*}               3  #ff00ff}
    {"exponent unit"     {u_exponent*}            8  #ffa500}
    {"lane 0"            {g_lane??0??*}           0  #00ff00}
    {"lane 1"            {g_lane??1??*}           1  #ffff00}
    {"node writer"       {u_node_writer*}         7  #0000ff}
    {"APB and registers" {u_apb* u_regs*}         6  #800080}
}

# Macros and die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false

    # Cells by unit
    # Only placed cells are highlighted, so that the banks and the register
    # file, which are fixed, stay outlined.
    foreach unit $units {
        lassign $unit name patterns group colour
        set count 0
        foreach pattern $patterns {
            incr count [select -type Inst -name $pattern -filter {Placement status=PLACED} -highlight $group]
        }
        if {$count == 0} {
            error "no placed cells of unit $name ($patterns)"
        }
        puts [format "%-20s %6d cells" $name $count]
    }
    gui::clear_selections

    # Macro names
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        if {[regexp {g_bank\D*(\d+)} $name -> bank]} {
            add_label -position [list $x $y] -anchor center -color white -size 16 "bank $bank"
        } else {
            add_label -position [list $x $y] -anchor center -color white -size 10 RF
        }
    }

    # Legend east of the die
    set legend_x [expr {$die_width + 6.0}]
    set legend_y [expr {$die_height - 8.0}]
    foreach unit $units {
        lassign $unit name patterns group colour
        add_label -position [list $legend_x $legend_y] -anchor {left center} -color $colour -size 16 "\u25a0 $name"
        set legend_y [expr {$legend_y - 9.0}]
    }
    add_label -position [list $legend_x $legend_y] -anchor {left center} -color #a0a0a4 -size 16 \
        "\u25a1 other cells and buffers"
    set legend_y [expr {$legend_y - 9.0}]
    add_label -position [list $legend_x $legend_y] -anchor {left center} -color white -size 16 \
        "\u25a1 banks and register file (RF)"

    save_image -width 2000 -area [list 0 0 [expr {$die_width + 72.0}] $die_height] $env(IMAGE_FILE)
} false
