# Verilog netlist of a placed or routed DEF, without physical-only cells

source [file join [file dirname [info script]] kit.tcl]

set def_file $env(CHECK_DEF)
set netlist $env(CHECK_NETLIST)

if {![file exists $def_file]} {
    check_fail netlist "no DEF $def_file"
}
read_kit_lefs
read_def $def_file

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $def_file"
