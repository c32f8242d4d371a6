# ----------------------------------------------------------------
# picture.tcl : small picture of the final layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [concat $vt_tags R] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and the clock trees; signal and supply wires are left
# out, since at this size they only add noise to the picture.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    $::env(PICTURE)
