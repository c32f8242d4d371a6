# ----------------------------------------------------------------
# write_abstract.tcl : abstract LEF and SDC of every mode
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

set lef_file $::env(VIEW_LEF)
write_abstract_lef $lef_file

set block    [ord::get_db_block]
set tech     [$block getTech]
set unit     [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set reserved [$tech findLayer $reserved_layer]

proc lef_layer {layer} {
    global unit
    format "    LAYER %s DESIGNRULEWIDTH %.3f ;" [$layer getName] [expr {double([$layer getWidth]) / $unit}]
}

proc lef_rect {x_low y_low x_high y_high} {
    global unit
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x_low) / $unit}] \
        [expr {double($y_low) / $unit}] [expr {double($x_high) / $unit}] \
        [expr {double($y_high) / $unit}]
}

# ================================================================
# Cover obstructions
# ================================================================

# The writer obstructs the layers below M7 only where the block has
# shapes, which leaves gaps that a chip router could use. These layers
# are blocked over the whole die instead. Each pin keeps a notch one
# pitch wider than itself on its own layer, open to the die edge, so the
# chip router can reach it from outside.
#
# Every replaced blockage states the layer's minimum width as its design
# rule width. A merged blockage is otherwise taken as wide metal, whose
# spacing (72 nm on M4 to M7) closes the pin notches and the reserved
# tracks to the chip router.
set replaced [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$reserved getRoutingLevel]} continue
    set cover  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set margin [$layer getPitch]
    set notches 0
    foreach terminal [$block getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set notch [odb::newSetFromRect [expr {[$box xMin] - $margin}] \
                    [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
                    [expr {[$box yMax] + $margin}]]
                set cover [odb::subtractSet $cover $notch]
                incr notches
            }
        }
    }
    set rects {}
    foreach rect [odb::getRectangles $cover] {
        lappend rects [lef_rect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    dict set replaced [$layer getName] [list [lef_layer $layer] {*}$rects]
    puts [format "%s: cover in %d rectangles, %d pin notches" [$layer getName] [llength $rects] $notches]
}

# ================================================================
# Reserved tracks
# ================================================================

# The writer merges all M7 metal into one blockage over the die, which
# would close the reserved tracks to the buses crossing above. The M7
# blockage is drawn as strips over the block's own tracks instead, each
# kept one spacing away from the reserved ones. The reserved tracks are
# taken from the track grid over the whole die, in the phase of the first
# track at the core's west edge, and each must carry the floorplan's
# obstruction.
set spacing    [expr {[$reserved getPitch] - [$reserved getWidth]}]
set half_width [expr {[$reserved getWidth] / 2}]
set core       [$block getCoreArea]
set grid_x     [[$block findTrackGrid $reserved] getGridX]
set first 0
while {[lindex $grid_x $first] < [$core xMin]} { incr first }

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved} { lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set tracks {}
set unblocked 0
set track 0
foreach x $grid_x {
    if {($track - $first) % $reserved_every == 0} {
        lappend tracks [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
        if {$x ni $blocked} { incr unblocked }
    }
    incr track
}
if {[llength $tracks] == 0} {
    puts "ERROR: no reserved $reserved_layer tracks on the track grid"
    exit 1
}
if {$unblocked} {
    puts "ERROR: $unblocked reserved $reserved_layer tracks carry no obstruction in the database"
    exit 1
}

set strips {}
set left [$die xMin]
foreach track [lsort -integer -index 0 $tracks] {
    lassign $track low high
    if {$low - $spacing > $left} {
        lappend strips [lef_rect $left [$die yMin] [expr {$low - $spacing}] [$die yMax]]
    }
    set left [expr {$high + $spacing}]
}
if {$left < [$die xMax]} {
    lappend strips [lef_rect $left [$die yMin] [$die xMax] [$die yMax]]
}
dict set replaced $reserved_layer [list [lef_layer $reserved] {*}$strips]
puts "$reserved_layer: [llength $tracks] reserved tracks, [llength $strips] blockage strips"

# ================================================================
# Obstruction rewrite
# ================================================================

# A replaced layer's own LAYER line and rectangles give way to the new
# ones; a layer that the writer left out is added at the end of OBS.
set input [open $lef_file]
set lines [split [read $input] \n]
close $input

set output {}
set inside 0
set skipping 0
set written {}
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set inside 1
    } elseif {$inside && $words eq "END"} {
        dict for {name shapes} $replaced {
            if {$name ni $written} {
                lappend output {*}$shapes
                lappend written $name
            }
        }
        set inside 0
        set skipping 0
    } elseif {$inside && [string match "LAYER *" $words]} {
        set name [lindex $words 1]
        set skipping [dict exists $replaced $name]
        if {$skipping && $name ni $written} {
            lappend output {*}[dict get $replaced $name]
            lappend written $name
        }
    }
    if {!$skipping} { lappend output $line }
}
if {[llength $written] != [dict size $replaced]} {
    puts "ERROR: $lef_file has no OBS section"
    exit 1
}

set result [open $lef_file w]
puts -nonewline $result [join $output \n]
close $result

# ================================================================
# Constraints
# ================================================================

# Each mode is read into its own scene, so that the reference pins of its
# port delays are taken from timing in that mode, and written on its own.
# The written files need none of the helpers that the sources call.
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
set constraints [file join [file dirname [info script]] .. constraints]
foreach mode $::env(VIEW_MODES) {
    set_mode $mode
    if {[llength [get_scenes -modes $mode]] == 0} {
        define_scene ${mode}_[lindex $view_corners 0] -mode $mode -liberty $libraries
    }
    read_sdc -mode $mode [file join $constraints $mode.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $::env(VIEW_SDC_PREFIX)_$mode.sdc
}
