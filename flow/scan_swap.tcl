# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    stage_error "scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
        set scan_master [$db findMaster SDFHx${drive}_$library]
        if {$scan_master eq "NULL"} {
            stage_error "no scan twin of $master_name"
        }
        # The scan flop has two more pins, so the cell is made anew under
        # the same name rather than swapped in place.
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        lappend kept "[$inst getName] $master_name"
    }
}

# Only the reset synchronizers stay outside the chains
set outside 0
foreach item $kept {
    set name [lindex $item 0]
    set allowed 0
    foreach pattern $reset_sync_pattern {
        if {[string match $pattern $name] && [string match DFFASRHQN* [lindex $item 1]]} { set allowed 1 }
    }
    if {!$allowed} {
        stage_error "flop without a scan twin: $item"
    }
    incr outside
}
puts "Scan flops: $swapped swapped, $outside reset synchronizer flops left as they are"
