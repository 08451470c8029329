# Floorplan and scan targets of the placed block and the layout settings

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set placed_def $env(PLACED_DEF)
set synth_netlist $env(SYNTH_NETLIST)

# The test case gives its own settings
set settings [expr {[info exists env(FLOW_SETTINGS)] ? $env(FLOW_SETTINGS) : "flow/settings.tcl"}]
source $settings

set failures 0
proc judge {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Layers are named M1 to M9, so their order is their number
proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} { return 99 }
    return $number
}

# Layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Settings
judge settings/utilization [expr {abs($target_utilization - 0.56) < 0.001}] "target $target_utilization"
judge settings/channel [expr {$channel_min >= 14.0}] "channel_min $channel_min um"
judge settings/side_layers [expr {[lsort $side_pin_layers] eq {M4 M6}}] "west and east pins on $side_pin_layers"
judge settings/south_layers [expr {[lsort $south_pin_layers] eq {M5 M7}}] "south pins on $south_pin_layers"
foreach name {signal_layers clock_layers} {
    lassign [split [set $name] -] bottom top
    judge settings/$name [expr {[layer_number $bottom] >= 1 && [layer_number $top] <= 7}] "[set $name], within M1 to M7"
}
judge settings/chains [expr {$core_chains + 1 == 17 && $apb_chain == $core_chains}] "$core_chains chains on clk, chain $apb_chain on pclk"

# Starting utilization
# Synthesized cells and macros over the core. The height is rounded to the
# nearest 8.64 um step, which moves the figure by up to about 1.4 points.
set stream [open $synth_netlist]
set text [read $stream]
close $stream
set synth_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s} $text] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        judge utilization/cells 0 "no LEF for $master"
        continue
    }
    set synth_area [expr {$synth_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}

# Macros
set banks {}
set regfiles {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getName] {
        fakeram7_256x256 { lappend banks $inst }
        fakeregfile_128x64 { lappend regfiles $inst }
        default { judge macros/[$inst getName] 0 "unexpected macro [$master getName]" }
    }
}
set start [expr {($synth_area + $macro_area) / $core_area}]
judge utilization/start [expr {abs($start - 0.56) <= 0.025}] \
    "[format %.1f [expr {100 * $start}]]% of [format %.0f $core_area] um2 (56% +- 2.5)"
judge macros/count [expr {[llength $banks] == 4 && [llength $regfiles] == 1}] \
    "[llength $banks] banks and [llength $regfiles] register file"

set macros [concat $banks $regfiles]
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    judge macros/[$macro getName] [expr {[$macro getOrient] eq "R0" && $inside && $fixed}] \
        "[$macro getOrient], [$macro getPlacementStatus], at [um [$box xMin]] [um [$box yMin]]"
}
foreach bank $banks {
    judge banks/[$bank getName] [expr {[[$bank getBBox] yMax] == [$core yMax]}] "top edge at [um [[$bank getBBox] yMax]] um, core top [um [$core yMax]] um"
}

# Keep-outs
# Each free strip beside a macro, to the next macro or the core edge, is
# either closed (flush) or at least one channel wide. A bank's west strip
# faces its pins and must be open.
foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {[$box xMin] - [$core xMin]}]
    set east [expr {[$core xMax] - [$box xMax]}]
    set south [expr {[$box yMin] - [$core yMin]}]
    set north [expr {[$core yMax] - [$box yMax]}]
    foreach other $macros {
        if {$other eq $macro} { continue }
        set near [$other getBBox]
        if {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
            if {[$near xMax] <= [$box xMin]} { set west [expr {min($west, [$box xMin] - [$near xMax])}] }
            if {[$near xMin] >= [$box xMax]} { set east [expr {min($east, [$near xMin] - [$box xMax])}] }
        }
        if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]} {
            if {[$near yMax] <= [$box yMin]} { set south [expr {min($south, [$box yMin] - [$near yMax])}] }
            if {[$near yMin] >= [$box yMax]} { set north [expr {min($north, [$near yMin] - [$box yMax])}] }
        }
    }
    set bank [expr {[[$macro getMaster] getName] eq "fakeram7_256x256"}]
    foreach side {west east south north} {
        set strip [um [set $side]]
        set ok [expr {$strip >= 14.0 || ($strip == 0 && !($bank && $side eq "west"))}]
        judge keepout/[$macro getName]/$side $ok "[format %.3f $strip] um"
    }
}

# Pins
# Ingress on the west edge, egress on the east edge, the rest on the south
# edge, and the supplies on the M9 straps. West pins take heights that the east edge also uses, and south pins
# are mirrored about the centre line, so an MY copy shows the same map.
# Places are kept doubled (xMin + xMax), which keeps them whole numbers.
set east_heights {}
set west_heights {}
set south_places {}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
            }
        }
        continue
    }
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend misplaced "$name (not one pin shape)"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {[$shape xMin] + [$shape xMax]}]
    set y [expr {[$shape yMin] + [$shape yMax]}]
    if {[string match in_* $name]} {
        set want west
        set layers $side_pin_layers
        set edge [expr {[$shape xMin] == [$die xMin]}]
        lappend west_heights [list $name $y]
    } elseif {[string match l1_* $name]} {
        set want east
        set layers $side_pin_layers
        set edge [expr {[$shape xMax] == [$die xMax]}]
        lappend east_heights $y
    } else {
        set want south
        set layers $south_pin_layers
        set edge [expr {[$shape yMin] == [$die yMin]}]
        lappend south_places "$x $layer"
    }
    if {!$edge || $layer ni $layers || [layer_number $layer] > 7} {
        lappend misplaced "$name ($layer, wanted $want on $layers)"
    }
}
judge pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced: [lrange $misplaced 0 4]"
judge pins/supply [expr {$supply_layers eq "M9"}] "supply pins on [expr {$supply_layers eq "" ? "no layer" : $supply_layers}], wanted the M9 straps alone"
set unmatched {}
foreach item $west_heights {
    if {[lindex $item 1] ni $east_heights} { lappend unmatched [lindex $item 0] }
}
judge pins/mirror_heights [expr {[llength $unmatched] == 0}] "[llength $unmatched] west pins off the east slots: [lrange $unmatched 0 4]"
set asymmetric {}
set width [expr {2 * ([$die xMin] + [$die xMax])}]
foreach place $south_places {
    lassign $place x layer
    if {"[expr {$width - $x}] $layer" ni $south_places} { lappend asymmetric [um [expr {$x / 2.0}]] }
}
judge pins/south_symmetry [expr {[llength $asymmetric] == 0}] "[llength $asymmetric] south pins without a mirror twin: [lrange $asymmetric 0 4]"

# Scan chains
# Each chain is traced back from scan_out[i] through buffers to scan_in[i].
# A flop's clock is traced back through buffers and clock gates to a port.
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

proc source_of {net} {
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} { return {none {}} }
        lassign [driver $net] kind item
        if {$kind ne "pin"} { return [list $kind $item] }
        set inst [$item getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $item]
        }
    }
    return {none {}}
}

# The flop's centre and a port's pin centre, in um
proc centre_of {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc apart {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain starts and ends near its pins when its first and last flops lie
# within this distance of them (Manhattan, from pin centre to cell centre)
set near_pin_um 50.0

set chained [dict create]
set core_lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set reached ""
    set flops {}
    set clocks {}
    set gated 0
    if {$out ne "NULL"} {
        set net [$out getNet]
        # The port is driven through an AND with scan_en, so that it stays at
        # 0 outside shift: step through that gate to the chain's last flop
        lassign [source_of $net] kind item
        if {$kind eq "pin" && [string match AND2* [[[$item getInst] getMaster] getName]]} {
            set gate [$item getInst]
            foreach {pin other} {A B B A} {
                lassign [source_of [[$gate findITerm $pin] getNet]] input_kind input_item
                if {$input_kind eq "port" && $input_item eq "scan_en"} {
                    set gated 1
                    set net [[$gate findITerm $other] getNet]
                }
            }
        }
        for {set step 0} {$step < 100000} {incr step} {
            lassign [source_of $net] kind item
            if {$kind eq "port"} { set reached $item; break }
            if {$kind ne "pin" || ![string match SDFH* [[[$item getInst] getMaster] getName]]} { break }
            set flop [$item getInst]
            lappend flops [$flop getName]
            dict incr chained [$flop getName]
            lassign [source_of [[$flop findITerm CLK] getNet]] clock_kind clock_port
            if {$clock_port ni $clocks} { lappend clocks $clock_port }
            set net [[$flop findITerm SI] getNet]
        }
    }
    judge chain/$chain/ends [expr {$reached eq "scan_in\[$chain\]" && [llength $flops] > 0}] \
        "[llength $flops] flops from [expr {$reached eq "" ? "nothing" : $reached}]"
    judge chain/$chain/gate $gated "scan_out\[$chain\] [expr {$gated ? "is" : "is not"}] gated by scan_en"
    judge chain/$chain/clock [expr {$clocks eq [list $clock]}] "clocked by [expr {$clocks eq "" ? "nothing" : $clocks}], wanted $clock"
    set last [lindex $flops 0]
    judge chain/$chain/last [expr {![regexp {sync.*stage1} $last]}] "ends on [expr {$last eq "" ? "nothing" : $last}]"
    if {$chain != $apb_chain} { lappend core_lengths [llength $flops] }

    # Ends near the pins
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[llength $flops] > 0 && $scan_in ne "NULL" && $out ne "NULL"} {
        set first [apart [centre_of $scan_in] [centre_of [$block findInst [lindex $flops end]]]]
        set final [apart [centre_of [$block findInst [lindex $flops 0]]] [centre_of $out]]
        judge chain/$chain/near_pins [expr {$first <= $near_pin_um && $final <= $near_pin_um}] \
            "first flop [format %.1f $first] um from scan_in, last [format %.1f $final] um from scan_out (at most $near_pin_um)"
    } else {
        judge chain/$chain/near_pins 0 "no flops or no pins to measure"
    }
}
set spread [expr {[llength $core_lengths] == 0 ? -1 : [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge chains/balance [expr {$spread >= 0 && $spread <= 1}] "core chains of [lsort -integer -unique $core_lengths] flops, wanted within one flop of each other"

# Every flop is a scan flop on exactly one chain, but the reset synchronizers
set loose {}
set twice {}
set outside {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
        if {![dict exists $chained $name]} { lappend loose $name }
        if {[dict exists $chained $name] && [dict get $chained $name] > 1} { lappend twice $name }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend outside $name
    }
}
judge scan/unchained [expr {[llength $loose] == 0}] "[llength $loose] scan flops on no chain: [lrange $loose 0 4]"
judge scan/repeated [expr {[llength $twice] == 0}] "[llength $twice] scan flops on two chains: [lrange $twice 0 4]"
set strangers [lsearch -all -inline -not -regexp $outside {^u_rst_(core|apb)[./]}]
judge scan/non_scan [expr {[llength $outside] == 4 && [llength $strangers] == 0}] \
    "[llength $outside] flops outside the chains, wanted the four reset synchronizer stages: [lrange $outside 0 4]"

puts "check_floorplan: [expr {$failures == 0 ? "PASS" : "FAIL"}] ($failures failed)"
exit [expr {$failures != 0}]
