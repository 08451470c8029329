# Cost of the spare cells on the final layout: area, and power at TT on the
# final parasitics at the sign-off's input activity, by kind

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_kit_libs TT
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
read_spef $results_dir/final.spef
set_power_activity -input -activity $input_activity

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }

# Power of each spare, and of the block
report_power -instances [get_cells ${spare_prefix}*] -digits 9 > $reports_dir/spare_power.txt
report_power -digits 9 > $reports_dir/spare_power_block.txt

# Sums by kind
# A spare flop's internal power is all clock pin, since its data is tied.
set kinds [dict create]
set stream [open $reports_dir/spare_power.txt]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
        continue
    }
    if {![regexp "^${spare_prefix}c\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+$" $name -> kind] &&
        ![regexp "^${spare_prefix}c\[0-9\]+_(tielo|tiehi)$" $name -> kind]} {
        stage_error "spare cost: cannot read the kind of $name"
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![dict exists $kinds $kind]} { dict set kinds $kind {0 0.0 0.0 0.0} }
    lassign [dict get $kinds $kind] count kind_area kind_internal kind_leakage
    dict set kinds $kind [list [incr count] [expr {$kind_area + $area}] [expr {$kind_internal + $internal}] \
                              [expr {$kind_leakage + $leakage}]]
}
close $stream
set spares [llength [get_cells ${spare_prefix}*]]
set read [tcl::mathop::+ {*}[lmap {kind figures} $kinds {lindex $figures 0}]]
if {$read != $spares} {
    stage_error "spare cost: read the power of $read spares of $spares"
}

set report [open $reports_dir/spare_cost.txt w]
puts $report "# kind cells area_um2 internal_uW leakage_nW (TT, final parasitics)"
set sums {0 0.0 0.0 0.0}
dict for {kind figures} $kinds {
    lassign $figures count area internal leakage
    puts $report [format "%-6s %4d %8.2f %9.3f %9.3f" $kind $count $area [expr {$internal * 1e6}] [expr {$leakage * 1e9}]]
    set sums [lmap a $sums b $figures {expr {$a + $b}}]
}
lassign $sums count area internal leakage
puts $report [format "%-6s %4d %8.2f %9.3f %9.3f" all $count $area [expr {$internal * 1e6}] [expr {$leakage * 1e9}]]
close $report
