# ----------------------------------------------------------------
# check_views.tcl : read the hand-off views back
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Union of the shapes on one layer, each grown by a margin
proc layer_shapes {boxes layer {margin 0}} {
    set shapes {}
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [odb::newSetFromRect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return [odb::orSets $shapes]
}

# Area in um2 and lower left corner of a shape set, empty if there is none
proc describe {shapes} {
    global unit
    set area 0.0
    set corner {}
    foreach rect [odb::getRectangles $shapes] {
        set area [expr {$area + double([$rect dx]) * [$rect dy] / $unit / $unit}]
        if {$corner eq ""} {
            set corner [format "%.3f %.3f" [expr {double([$rect xMin]) / $unit}] \
                [expr {double([$rect yMin]) / $unit}]]
        }
    }
    if {$corner eq ""} { return "" }
    return [format "%.4f um2, first at (%s)" $area [join $corner ", "]]
}

# ================================================================
# Abstract
# ================================================================

read_lef $::env(VIEW_LEF)

set tech   [ord::get_db_tech]
set unit   [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design_top]
set lef_pins {}
if {$master eq "NULL"} {
    fail "$::env(VIEW_LEF) has no macro $design_top"
} else {
    if {[$master getType] ne "BLOCK"} { fail "$design_top is [$master getType], not BLOCK" }
    set width  [$master getWidth]
    set height [$master getHeight]
    set signal_boxes {}
    set pin_boxes {}
    foreach terminal [$master getMTerms] {
        foreach pin [$terminal getMPins] {
            lappend pin_boxes {*}[$pin getGeometry]
        }
        if {[$terminal getSigType] in {POWER GROUND}} continue
        lappend lef_pins [$terminal getName]
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                lappend signal_boxes $box
                if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                    fail "pin [$terminal getName] lies inside the die, out of the chip router's reach"
                }
            }
        }
    }
    puts [format "%-24s %d signal pins, %.2f x %.2f um" lef [llength $lef_pins] \
        [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
}

# ================================================================
# Obstructions
# ================================================================

# Every layer below the reserved one must be obstructed over the whole
# die, except for a notch of one pitch around each signal pin on its
# own layer, and no pin may lie under an obstruction.
if {$master ne "NULL"} {
    set die          [odb::newSetFromRect 0 0 $width $height]
    set obstructions [$master getObstructions]
    set reserved     [$tech findLayer $reserved_layer]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$reserved getRoutingLevel]} continue
        set name    [$layer getName]
        set blocked [layer_shapes $obstructions $layer]

        # Merged blockages without the layer's own width count as wide metal.
        set count 0
        set lacking 0
        foreach box $obstructions {
            if {[$box getTechLayer] ne $layer} continue
            incr count
            if {[$box getDesignRuleWidth] != [$layer getWidth]} { incr lacking }
        }
        if {$lacking} {
            fail [format "%d of %d %s obstructions lack a design rule width of %.3f um" $lacking $count \
                $name [expr {double([$layer getWidth]) / $unit}]]
        }

        set covered [describe [odb::andSet $blocked [layer_shapes $pin_boxes $layer]]]
        if {$covered ne ""} { fail "$name obstructions cover pins, $covered" }

        if {$layer ne $reserved} {
            set notches [layer_shapes $signal_boxes $layer [$layer getPitch]]
            set open [describe [odb::subtractSet [odb::subtractSet $die $blocked] $notches]]
            if {$open ne ""} { fail "$name obstructions leave the die open, $open" }
            puts [format "%-24s %d obstructions" "lef $name" $count]
            continue
        }

        # The reserved tracks are every third track of the kit's grid over
        # the whole die, in the phase of the first track at the core's west
        # edge, and each must stay clear by one spacing on both sides. The
        # rest of the die must be obstructed.
        set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
        set grid [regexp -inline -line "^make_tracks $name -x_offset (\\S+) -x_pitch (\\S+)" [read $tracks_file]]
        close $tracks_file
        if {$grid eq ""} {
            fail "no $name track grid in the kit's track file"
            continue
        }
        set offset  [expr {round([lindex $grid 1] * $unit)}]
        set pitch   [expr {round([lindex $grid 2] * $unit)}]
        set clear   [expr {[$layer getWidth] / 2 + [$layer getPitch] - [$layer getWidth]}]
        set west    [expr {round($core_margin * $unit)}]
        set first   [expr {$offset + $pitch * int(ceil(double($west - $offset) / $pitch))}]
        while {$first - $pitch * $reserved_every >= 0} { incr first [expr {-$pitch * $reserved_every}] }
        set corridors {}
        for {set x $first} {$x <= $width} {incr x [expr {$pitch * $reserved_every}]} {
            lappend corridors [odb::newSetFromRect [expr {$x - $clear}] 0 [expr {$x + $clear}] $height]
        }
        set track_count [llength $corridors]
        set corridors [odb::orSets $corridors]
        set closed [describe [odb::andSet $blocked $corridors]]
        if {$closed ne ""} { fail "$name obstructions close reserved tracks, $closed" }
        set pinned [describe [odb::andSet [layer_shapes $pin_boxes $layer] $corridors]]
        if {$pinned ne ""} { fail "$name pins lie on reserved tracks, $pinned" }
        set open [describe [odb::subtractSet [odb::subtractSet $die $blocked] $corridors]]
        if {$open ne ""} { fail "$name obstructions leave the die open beside the reserved tracks, $open" }
        puts [format "%-24s %d obstructions, %d reserved tracks clear" "lef $name" $count $track_count]
    }
}

# ================================================================
# Timing models
# ================================================================

foreach {corner liberty} [list slow $::env(VIEW_LIBERTY_SS) fast $::env(VIEW_LIBERTY_FF)] {
    read_liberty $liberty
    set library [file rootname [file tail $liberty]]
    set cell [get_lib_cells -quiet $library/$design_top]
    if {[llength $cell] == 0} {
        fail "$liberty has no cell $library/$design_top"
        continue
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet $library/$design_top/*] {
        lappend liberty_pins [get_property $pin name]
    }
    puts [format "%-24s %d pins" $library [llength $liberty_pins]]
    if {[lsort $liberty_pins] ne [lsort $lef_pins]} {
        fail "pins of $library differ from the LEF's"
    }
}

# ================================================================
# Netlist
# ================================================================

set netlist_ports [lmap terminal [[ord::get_db_block] getBTerms] {$terminal getName}]
puts [format "%-24s %d ports" netlist [llength $netlist_ports]]
if {[lsort $netlist_ports] ne [lsort $lef_pins]} {
    fail "ports of $::env(VIEW_NETLIST) differ from the LEF's signal pins"
}

# ================================================================
# Constraints
# ================================================================

# Each SDC is read into its own mode, in a session that never loaded the
# helpers of the source constraints, and must name the clocks of its
# source with the same periods. Any warning while reading fails it.
set libraries [lmap library [get_libs *] {get_name $library}]
foreach sdc $::env(VIEW_SDC) {
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    set source_file [file join [file dirname [info script]] .. constraints $mode.sdc]
    if {![file exists $source_file]} {
        fail "$sdc names mode $mode, which has no constraints"
        continue
    }

    set input [open $sdc]
    set text [read $input]
    close $input
    if {[regexp -line {^\s*source\s} $text]} { fail "$sdc sources another file" }

    set_mode $mode
    if {[llength [get_scenes -modes $mode]] == 0} {
        define_scene ${mode}_slow -mode $mode -liberty $libraries
    }
    if {[catch {tee -variable messages -quiet [list read_sdc -mode $mode $sdc]} error]} {
        fail "$sdc does not read: $error"
        continue
    }
    foreach line [split $messages \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} { fail "$sdc: $line" }
    }

    set input [open $source_file]
    set expected {}
    foreach {match name period} [regexp -all -inline -line \
            {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} [read $input]] {
        dict set expected $name $period
    }
    close $input
    set found {}
    foreach clock [all_clocks] {
        dict set found [get_name $clock] [get_property $clock period]
        if {![get_property $clock propagated]} { fail "$sdc: [get_name $clock] is not propagated" }
    }
    if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} {
        fail "$sdc has clocks [lsort [dict keys $found]], $source_file [lsort [dict keys $expected]]"
    }
    set summary {}
    dict for {name period} $found {
        if {[dict exists $expected $name] && abs($period - [dict get $expected $name]) > 1e-3} {
            fail "$sdc gives $name a period of $period, $source_file [dict get $expected $name]"
        }
        lappend summary [format "%s %g" $name $period]
    }
    puts [format "%-24s %s" "sdc $mode" [join $summary ", "]]
}

if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: LEF, both Liberty models, the netlist and every SDC read back"
