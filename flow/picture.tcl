# Picture of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $env(DEF_FILE)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE_FILE)
