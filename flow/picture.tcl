# Picture of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $env(DEF_FILE)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE_FILE)
