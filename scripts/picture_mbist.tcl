# ----------------------------------------------------------------
# picture_mbist.tcl : layout picture with the memory test logic
# ----------------------------------------------------------------
# Run in the GUI (openroad -gui): highlights are drawn only there.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [concat $vt_tags R] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Controller in the first highlight colour, the collars' registers in
# the second
set controller [select -type Inst -name u_mbist_controller.* -highlight 0]
set collars    [select -type Inst -name *.u_collar.* -highlight 1]
puts "picture: $controller controller cells and $collars collar registers highlighted"
if {$controller == 0 || $collars == 0} { error "picture: memory test logic not found" }


set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area \
    -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE)
exit
