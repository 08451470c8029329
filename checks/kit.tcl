# Kit views for the checks' OpenROAD sessions

set platform_dir $env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x256 fakeregfile_128x64}

proc check_fail {name message} {
    puts "FAIL $name: cannot run: $message"
    exit 2
}

proc read_kit_lefs {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# One corner's Liberty. The macros have a typical view only, which stands in
# at every corner.
proc read_corner_libs {corner} {
    global platform_dir macro_masters
    foreach vt {L R SL} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $corner]
            if {![file exists $file]} {
                error "no Liberty $file"
            }
            read_liberty $file
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}
