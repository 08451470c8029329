# Hand-off views of the finished block that need no timing: the abstract
# LEF, the netlist with and without supply pins, and the pin map

source [file join [file dirname [info script]] common.tcl]

set stage $env(VIEW_STAGE)
set views_dir $env(VIEWS_DIR)
file mkdir $views_dir

read_kit
read_db $results_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract for the chip's floorplan and router: outline, pins and every
# routing layer's shapes as obstructions, supply pins on the M9 straps
write_abstract_lef -bloat_occupied_layers $views_dir/bru.lef

# Each layer's obstruction covers the extent of all the block's shapes,
# which reaches 23 nm past the north and south edges. The block is abutted in
# both orientations, so the obstructions are cut back to the outline. The
# supply pin layer gets no obstruction, because the chip's grid joins the
# block's straps there. Pins are left as written: a pin outside the outline is
# a fault of the layout.
set die [$block getDieArea]
set outline [list 0.0 0.0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set stream [open $views_dir/bru.lef]
set lines [split [read $stream] \n]
close $stream
set in_obstruction 0
set obstruction_layer ""
set clipped 0
set abstract {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> obstruction_layer]} {
        if {$obstruction_layer eq $supply_pin_layer} { continue }
    } elseif {$in_obstruction && $obstruction_layer eq $supply_pin_layer} {
        continue
    } elseif {$in_obstruction &&
              [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        lassign $outline x_low y_low x_high y_high
        set box [list [expr {max($x1, $x_low)}] [expr {max($y1, $y_low)}] \
                      [expr {min($x2, $x_high)}] [expr {min($y2, $y_high)}]]
        if {$box ne [list $x1 $y1 $x2 $y2]} {
            set line "${indent}RECT [join [lmap value $box {format %.3f $value}]] ;"
            incr clipped
        }
    }
    lappend abstract $line
}
set stream [open $views_dir/bru.lef w]
puts -nonewline $stream [join $abstract \n]
close $stream
puts "views: $clipped obstructions cut back to the outline"

# Netlists: for the chip's timing and equivalence, and for its LVS
write_verilog $views_dir/bru.v
write_verilog -include_pwr_gnd $views_dir/bru_pg.v

# Pin map: each signal pin's side, layer and centre in R0, and its centre in
# the mirrored (MY) placement, in um from the block's lower left corner
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set rows {}
foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    if {$kind in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        stage_error "pin [$bterm getName] has [llength $pins] shapes, wanted 1"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x <= 0.5} {
        set side west
    } elseif {$x >= $width - 0.5} {
        set side east
    } elseif {$y <= 0.5} {
        set side south
    } elseif {$y >= $height - 0.5} {
        set side north
    } else {
        stage_error "pin [$bterm getName] at $x $y is on no edge"
    }
    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $side $layer \
                      [format %.3f $x] [format %.3f $y] [format %.3f [expr {$width - $x}]]]
}
set stream [open $views_dir/bru_pins.csv w]
puts $stream "# pin map of bru, written by flow/views.tcl from the $stage database; block [format %.3f $width] x [format %.3f $height] um"
puts $stream "pin,direction,side,layer,x_um,y_um,x_mirrored_um"
foreach row [lsort -index 0 -dictionary $rows] {
    puts $stream [join $row ,]
}
close $stream
puts "views: [llength $rows] signal pins, LEF and netlists written to $views_dir"
