# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh
# M6 and M8 both run east-west, so M8 lands on the M5 straps through
# stacked vias and M7 carries no supply.

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $results_dir/floorplan.odb

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vertical straps are spread at half a pitch, VDD on the odd half pitches
# and VSS on the even ones, so that both sets are mirror images of
# themselves about the centre line. The outline is a whole number of
# pitches, and the VSS strap that would fall on the east edge is trimmed.
# The grid tool takes the offset to the strap's centre line.
proc symmetric_stripe {grid layer strap} {
    global width
    set strap_width [dict get $strap width]
    set pitch [dict get $strap pitch]
    if {abs($width / $pitch - round($width / $pitch)) > 1e-6} {
        stage_error "$layer strap pitch $pitch does not divide the width $width"
    }
    add_pdn_stripe -grid $grid -layer $layer -width $strap_width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $strap_width}] -offset [expr {$pitch / 2}] -starts_with POWER
}

# Horizontal straps come in VDD and VSS pairs a quarter pitch apart. The M6
# pairs lie halfway between the M8 pairs, so that the stacked vias from M5
# up to M8 pass through free M6.
proc paired_stripe {grid layer strap shift} {
    set strap_width [dict get $strap width]
    set pitch [dict get $strap pitch]
    set centre [expr {$pitch / 8 + $shift}]
    add_pdn_stripe -grid $grid -layer $layer -width $strap_width -pitch $pitch \
        -spacing [expr {$pitch / 4 - $strap_width}] -offset [expr {$centre - $strap_width / 2}] -starts_with POWER
}

# Core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
symmetric_stripe core M5 $m5_strap
paired_stripe core M6 $m6_strap [expr {[dict get $m8_strap pitch] / 2}]
paired_stripe core M8 $m8_strap 0
symmetric_stripe core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# M5 straps run down over each macro to its M4 supply stripes.
foreach master $macro_masters {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo 0
    set strap [dict get $macro_m5_strap $master]
    add_pdn_stripe -grid $master -layer M5 -width [dict get $strap width] -pitch [dict get $strap pitch] \
        -spacing [expr {[dict get $strap pitch] / 2 - [dict get $strap width]}] -offset 0.3 -starts_with POWER
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch {0.08 0.08}
}

pdngen

# Strap ends
# The grid tool runs the M9 straps 9 nm past the north and south edges. The
# block is abutted in both orientations, so the straps, which are its supply
# pins, are cut back to the outline.
proc inside_die {box} {
    set die [[ord::get_db_block] getDieArea]
    list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
         [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}

set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_pin_layer} { continue }
            set cut [inside_die $sbox]
            if {$cut eq [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} { continue }
            set layer [$sbox getTechLayer]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer {*}$cut $shape
            incr trimmed
        }
    }
}
puts "pdn: $trimmed $supply_pin_layer straps cut back to the outline"

# Supply pins
# Only the M9 straps are pins, cut back like the straps. Grid ends that meet
# the die edge on lower layers are dropped from the pins, so that a parent
# feeds the block from above alone.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                    lappend straps [inside_die $box]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        if {[llength $straps] == 0} {
            stage_error "$net_name has no strap on $supply_pin_layer"
        }
        set bpin [odb::dbBPin_create $bterm]
        set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
        foreach strap $straps {
            odb::dbBox_create $bpin $layer {*}$strap
        }
        $bpin setPlacementStatus FIRM
    }
}

# Checks
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        stage_error "power grid of $net: $message"
    }
}

save_stage pdn
