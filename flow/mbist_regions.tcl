# ----------------------------------------------------------------
# mbist_regions.tcl : placement regions of the memory test logic
# ----------------------------------------------------------------

# Sourced by place.tcl before global placement. The command bus reaches
# all twelve collars, so without a region each collar's registers drift
# toward the controller and away from their macro.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc micron {value} { return [expr {round($value * $::dbu)}] }

proc clip_box {x0 y0 x1 y1} {
    set x0 [expr {max($x0, [$::core xMin])}]
    set y0 [expr {max($y0, [$::core yMin])}]
    set x1 [expr {min($x1, [$::core xMax])}]
    set y1 [expr {min($y1, [$::core yMax])}]
    return [list $x0 $y0 $x1 $y1]
}

# Instances are matched by name prefix, since names hold escaped brackets
proc region_of {name box prefixes} {
    set region [odb::dbRegion_create $::block $name]
    if {$region eq "NULL"} { error "mbist_regions: cannot create region $name" }
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach prefix $prefixes {
        foreach inst [$::block getInsts] {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                incr count
            }
        }
    }
    if {$count == 0} { error "mbist_regions: no instance starts with $prefixes" }
    return $count
}

# ================================================================
# Controller
# ================================================================

# Between the macro rows on the centre line, east of the lanes
set centre_x [expr {[$core xMin] + [micron $mbist_controller_x]}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half     [micron [expr {$mbist_controller_size / 2.0}]]
set box [clip_box [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                  [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
set count [region_of mbist_controller $box {u_mbist_controller.}]
puts [format "mbist_regions: controller, %d registers in %.1f %.1f %.1f %.1f" $count \
    {*}[lmap value $box { expr {$value / double($dbu)} }]]

# ================================================================
# Collars
# ================================================================

# Each collar stays in front of its macro's pin edge, in the channel
# where the pin register lies, and reaches out of the row by a few rows.
set collars 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set sram [string range $name 0 end-[string length ".u_macro"]]
    set pin  [$inst findITerm "addr_in\[0\]"]
    if {$pin eq "NULL"} { error "mbist_regions: $name has no addr_in\[0\]" }
    set macro [$inst getBBox]
    set pin_x [[$pin getBBox] xMin]
    set into  [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? -1 : 1}]
    set width [micron $mbist_collar_width]
    set x0 [expr {$into < 0 ? $pin_x - $width : $pin_x}]
    set x1 [expr {$into < 0 ? $pin_x : $pin_x + $width}]
    if {[$macro yMin] > $centre_y} {
        set y0 [expr {[$macro yMin] - [micron $mbist_collar_reach]}]
        set y1 [expr {[$macro yMin] + [micron $mbist_collar_depth]}]
    } else {
        set y0 [expr {[$macro yMax] - [micron $mbist_collar_depth]}]
        set y1 [expr {[$macro yMax] + [micron $mbist_collar_reach]}]
    }
    set box [clip_box $x0 $y0 $x1 $y1]
    set count [region_of "mbist_collar_[incr collars]" $box [list "$sram.u_collar."]]
    puts [format "mbist_regions: %s, %d registers in %.1f %.1f %.1f %.1f" $sram $count \
        {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
if {$collars != 12} { error "mbist_regions: $collars collars, 12 expected" }
