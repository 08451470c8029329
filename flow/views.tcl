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
