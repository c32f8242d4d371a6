# ----------------------------------------------------------------
# picture_lanes.tcl : layout picture with the eight lanes marked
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

# Lane j serves cell j/4 and antenna j%4, in highlight colour j
for {set lane 0} {$lane < 8} {incr lane} {
    set count [select -type Inst -name "u_front_correlator.g_lane*${lane}*.u_lane.*" -highlight $lane]
    puts "picture: lane $lane, $count cells"
    if {$count == 0} { error "picture: lane $lane not found" }
}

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
