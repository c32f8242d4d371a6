# ----------------------------------------------------------------
# spares.tcl : spare cell clusters and revision tie pairs
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ================================================================
# Free sites
# ================================================================

# Each row line, counted from the core's bottom edge, holds its row
# spans and, in free, the parts of them still empty, in database units.
# The rows are already cut round the macros and their halos.
set first_row   [lindex [$block getRows] 0]
set row_height  [[$first_row getSite] getHeight]
set site_width  [[$first_row getSite] getWidth]
set site_origin [lindex [$first_row getOrigin] 0]
set row_spans   {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set line [expr {([$box yMin] - [$core yMin]) / $row_height}]
    dict lappend row_spans $line [list [$box xMin] [$box xMax]]
    set line_orient($line) [$row getOrient]
    if {([lindex [$row getOrigin] 0] - $site_origin) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        error "spares: row [$row getName] is off the site grid"
    }
}
set free $row_spans

proc line_of {y} {
    global core row_height
    expr {($y - [$core yMin]) / $row_height}
}

proc take {x0 y0 x1 y1} {
    global free row_height
    for {set line [line_of $y0]} {$line * $row_height < $y1 - [$::core yMin]} {incr line} {
        if {![dict exists $free $line]} continue
        set spans {}
        foreach span [dict get $free $line] {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} { lappend spans $span; continue }
            if {$x0 > $a} { lappend spans [list $a $x0] }
            if {$x1 < $b} { lappend spans [list $x1 $b] }
        }
        dict set free $line $spans
    }
}

# Taps, macros and anything else fixed, then the placement blockages
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ================================================================
# Placing a group
# ================================================================

# A shape is a list of rows, each a list of masters laid side by side
# from one left edge. The nearest left edge on the site grid where every
# row of the shape lies on free sites is found for a target in um.
proc shape_widths {shape} {
    lmap masters $shape { tcl::mathop::+ 0 {*}[lmap master $masters { $master getWidth }] }
}

proc best_place {shape target_x target_y} {
    global free dbu row_height site_width site_origin core
    set widths [shape_widths $shape]
    set rows   [llength $shape]
    set span   [tcl::mathfunc::max {*}$widths]
    set want_x [expr {round($target_x * $dbu - $span / 2.0)}]
    set want_line [expr {round(($target_y * $dbu - [$core yMin]) / double($row_height) - $rows / 2.0)}]
    set best {}
    set best_cost Inf
    for {set step 0} {$step < 400} {incr step} {
        set lines [expr {$step ? [list [expr {$want_line - $step}] [expr {$want_line + $step}]] : $want_line}]
        foreach line $lines {
            set lowest [expr {abs($line - $want_line) * $row_height / double($dbu)}]
            if {$lowest > $best_cost} { return $best }

            # left edges allowed in every row of the shape
            set allowed {{-Inf Inf}}
            for {set i 0} {$i < $rows} {incr i} {
                set width [lindex $widths $i]
                if {![dict exists $free [expr {$line + $i}]]} { set allowed {}; break }
                set here {}
                foreach span [dict get $free [expr {$line + $i}]] {
                    lassign $span a b
                    if {$b - $a >= $width} { lappend here [list $a [expr {$b - $width}]] }
                }
                set both {}
                foreach one $allowed {
                    foreach two $here {
                        set low  [expr {max([lindex $one 0], [lindex $two 0])}]
                        set high [expr {min([lindex $one 1], [lindex $two 1])}]
                        if {$low <= $high} { lappend both [list $low $high] }
                    }
                }
                set allowed $both
            }

            foreach interval $allowed {
                lassign $interval low high
                set x [expr {min(max($want_x, $low), $high)}]
                set x [expr {$site_origin + round(double($x - $site_origin) / $site_width) * $site_width}]
                if {$x < $low}  { incr x $site_width }
                if {$x > $high} { incr x -$site_width }
                if {$x < $low || $x > $high} continue
                set cost [expr {hypot($x - $want_x, ($line - $want_line) * $row_height) / $dbu}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $line $x $cost]
                }
            }
        }
    }
    return $best
}

# Instances of the shape go onto the place that best_place found, fixed
# and in their row's orientation, and their sites are taken.
proc put_shape {shape insts place} {
    global core row_height line_orient
    lassign $place line x0
    set index 0
    foreach masters $shape {
        set x $x0
        set y [expr {[$core yMin] + $line * $row_height}]
        foreach master $masters {
            set inst [lindex $insts $index]
            $inst setOrient $line_orient($line)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr index
        }
        take $x0 $y $x [expr {$y + $row_height}]
        incr line
    }
}

# ================================================================
# Revision tie pairs
# ================================================================

# Each pair sits side by side next to the reader of its bit, so that a
# metal revision moves the bit to the other tie with a short wire.
# Repair folds a tie's constant into its reader and then drops the
# reader, so the bit's own net is held as it is.
set db [ord::get_db]
if {$revision_ties} {
    set pairs 0
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
        set pair {}
        set reader ""
        foreach {kind master pin} {high TIEHIx1_ASAP7_75t_L H low TIELOx1_ASAP7_75t_L L} {
            set name [string map {[ \\[ ] \\]} [format $revision_name $bit $kind]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "spares: revision tie [format $revision_name $bit $kind] is missing from the netlist"
            }
            if {[[$inst getMaster] getName] ne $master} {
                error "spares: revision tie [$inst getName] is a [[$inst getMaster] getName], not a $master"
            }
            lappend pair $inst
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { set reader [$iterm getInst]; set bit_net $net }
            }
        }
        if {$reader eq ""} { error "spares: revision bit $bit has no reader" }
        $bit_net setDoNotTouch 1
        set shape [list [lmap inst $pair { $inst getMaster }]]
        lassign [$reader getLocation] x y
        set place [best_place $shape [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$place eq ""} { error "spares: no room for revision bit $bit" }
        put_shape $shape $pair $place
        incr pairs
    }
    puts "spares: $pairs revision tie pairs placed beside their readers"
}

# ================================================================
# Cluster contents
# ================================================================

# Each spare cell is a unit of its own, and the cluster's tie a unit
# too, one tie for every max_fanout inputs.
proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

set tie_master [$db findMaster $spare_tie]
set units  {}
set inputs 0
foreach name $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend units [list $master]
    incr inputs [input_count $master]
}
for {set tie 0} {$tie < ($inputs + $max_fanout - 1) / $max_fanout} {incr tie} {
    lappend units [list $tie_master]
}

# Shapes of several rows, the widest units first into the shortest row.
# The narrow rows beside the macros take only the taller shapes.
proc unit_width {unit} { tcl::mathop::+ {*}[lmap master $unit { $master getWidth }] }
set shapes {}
foreach rows $spare_rows {
    set shape  [lrepeat $rows {}]
    set filled [lrepeat $rows 0]
    foreach unit [lsort -decreasing -command {apply {{a b} { expr {[unit_width $a] - [unit_width $b]}}}} $units] {
        set shortest [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
        lset shape $shortest [concat [lindex $shape $shortest] [list $unit]]
        lset filled $shortest [expr {[lindex $filled $shortest] + [unit_width $unit]}]
    }
    lappend shapes $shape
}

# ================================================================
# Clusters
# ================================================================

# Spare names carry the cluster number and a short cell name, for
# example spare_017_nand2_1 and its tie net spare_017_low_5.
set clusters {}
proc new_cluster {target_x target_y} {
    global block shapes clusters dbu spare_tie
    set best {}
    set best_cost Inf
    # each later shape in the list costs half a um more
    set penalty 0.0
    foreach shape $shapes {
        set rows [lmap row $shape { concat {*}$row }]
        set place [best_place $rows $target_x $target_y]
        set penalty [expr {$penalty + 0.5}]
        if {$place eq ""} continue
        set cost [expr {[lindex $place 2] + $penalty}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $shape $rows $place]
        }
    }
    if {$best eq ""} { return "" }
    lassign $best shape rows place

    set number [format %03d [llength $clusters]]
    set insts  {}
    set ties   {}
    set inputs {}
    set count  [dict create]
    foreach row $shape {
        foreach unit $row {
            foreach master $unit {
                regexp {^([A-Z0-9]+)x} [$master getName] -> kind
                set kind  [string tolower $kind]
                set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
                dict set count $kind [expr {$index + 1}]
                set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$index]
                lappend insts $inst
                if {[$master getName] eq $spare_tie} {
                    lappend ties $inst
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
                }
            }
        }
    }

    # Repair gives each load of a shared tie a movable tie of its own,
    # so the tie nets are held as they are. The spare cells themselves
    # stay free.
    set tie_nets {}
    foreach tie $ties {
        set net [odb::dbNet_create $block spare_${number}_low_[llength $tie_nets]]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
    }
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$index * [llength $ties] / [llength $inputs]}]]
        incr index
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    put_shape $rows $insts $place

    # Row hulls serve the reach check: the cells of a row abut.
    set hulls [dict create]
    foreach inst $insts {
        set box  [$inst getBBox]
        set line [line_of [$box yMin]]
        set hull [expr {[dict exists $hulls $line] ? [dict get $hulls $line] : [list Inf 0 -Inf 0]}]
        dict set hulls $line [list [expr {min([lindex $hull 0], [$box xMin])}] [$box yMin] \
            [expr {max([lindex $hull 2], [$box xMax])}] [$box yMax]]
    }
    lappend clusters [lmap line [lsort -integer [dict keys $hulls]] { dict get $hulls $line }]
    return $number
}

# A staggered grid over the core, skipping points over macros
set pitch [expr {round($spare_pitch * $dbu)}]
set grid_count 0
for {set row 0} {[$core yMin] + ($row + 0.5) * $pitch < [$core yMax]} {incr row} {
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
    set offset [expr {$row % 2 ? 0.75 : 0.25}]
    for {set column 0} {[$core xMin] + ($column + $offset) * $pitch < [$core xMax]} {incr column} {
        set x [expr {[$core xMin] + ($column + $offset) * $pitch}]
        set line [line_of [expr {round($y)}]]
        set on_row 0
        if {[dict exists $row_spans $line]} {
            foreach span [dict get $row_spans $line] {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set on_row 1 }
            }
        }
        if {!$on_row} continue
        if {[new_cluster [expr {$x / $dbu}] [expr {$y / $dbu}]] ne ""} { incr grid_count }
    }
}

# One more over each control and loop unit, where its cells were placed
set unit_count 0
foreach unit $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first "$unit." [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} { error "spares: no cells of unit $unit" }
    set middle [expr {[llength $xs] / 2}]
    set x [expr {double([lindex [lsort -integer $xs] $middle]) / $dbu}]
    set y [expr {double([lindex [lsort -integer $ys] $middle]) / $dbu}]
    set number [new_cluster $x $y]
    if {$number eq ""} { error "spares: no room for a cluster over $unit" }
    puts [format "spares: cluster %s over %s (%d cells), at %.1f %.1f" $number $unit [llength $xs] $x $y]
    incr unit_count
}

# ================================================================
# Reach
# ================================================================

# Every site centre must lie within spare_reach of a cluster cell. On
# one row line each cluster covers one x interval, since its rows share
# a left edge, so a line is checked by joining intervals.
proc uncovered {} {
    global clusters row_spans spare_reach dbu row_height site_width core
    set reach [expr {$spare_reach * $dbu}]
    set cover [dict create]
    foreach hulls $clusters {
        set low_line  [line_of [expr {max([$core yMin], round([lindex $hulls 0 1] - $reach))}]]
        set high_line [line_of [expr {min([$core yMax] - 1, round([lindex $hulls end 3] + $reach))}]]
        for {set line $low_line} {$line <= $high_line} {incr line} {
            set centre [expr {[$core yMin] + ($line + 0.5) * $row_height}]
            set left Inf
            set right -Inf
            foreach hull $hulls {
                lassign $hull x0 y0 x1 y1
                set dy [expr {max(0, $y0 - $centre, $centre - $y1)}]
                if {$dy > $reach} continue
                set dx [expr {sqrt($reach * $reach - $dy * $dy)}]
                set left  [expr {min($left, $x0 - $dx)}]
                set right [expr {max($right, $x1 + $dx)}]
            }
            if {$left < $right} { dict lappend cover $line [list $left $right] }
        }
    }

    set gaps {}
    dict for {line spans} $row_spans {
        set intervals [expr {[dict exists $cover $line] ? [lsort -real -index 0 [dict get $cover $line]] : {}}]
        foreach span $spans {
            set first [expr {[lindex $span 0] + $site_width / 2.0}]
            set last  [expr {[lindex $span 1] - $site_width / 2.0}]
            set x $first
            foreach interval $intervals {
                lassign $interval left right
                if {$right < $x} continue
                if {$left > $x} {
                    set end [expr {min($last, $first + (ceil(($left - $first) / $site_width) - 1) * $site_width)}]
                    if {$end >= $x} { lappend gaps [list $line $x $end] }
                }
                set x [expr {max($x, $first + (floor(($right - $first) / $site_width) + 1) * $site_width)}]
                if {$x > $last} break
            }
            if {$x <= $last} { lappend gaps [list $line $x $last] }
        }
    }
    return $gaps
}

# Clusters are added at the middle of the longest uncovered stretch
# until none is left. The last one added is then the only cluster
# within reach of the stretch it was added for.
set fill_count 0
while {[llength [set gaps [uncovered]]] > 0} {
    set longest [lindex [lsort -real -decreasing -index 3 [lmap gap $gaps {
        lappend gap [expr {[lindex $gap 2] - [lindex $gap 1]}]
    }]] 0]
    lassign $longest line x0 x1
    if {[incr fill_count] > 50} { error "spares: [llength $gaps] stretches of row still out of reach" }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {([$core yMin] + ($line + 0.5) * $row_height) / double($dbu)}]
    if {[new_cluster $x $y] eq ""} {
        error [format "spares: no room for a cluster near %.1f %.1f" $x $y]
    }
}

# ================================================================
# Summary
# ================================================================

set spare_area 0.0
set cell_area  0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d clusters (%d on the grid, %d over units, %d to reach every site), %d cells" \
    [llength $clusters] $grid_count $unit_count [expr {$fill_count}] $spare_count]
puts [format "spares: %.1f um2, %.2f%% of %.1f um2 of standard cells" $spare_area [expr {100 * $share}] $cell_area]
lassign $spare_share share_low share_high
if {$share < $share_low || $share > $share_high} {
    error [format "spares: share %.2f%% outside %.0f%% to %.0f%%" [expr {100 * $share}] \
        [expr {100 * $share_low}] [expr {100 * $share_high}]]
}
global_connect
