# ----------------------------------------------------------------
# floorplan.tcl : die, macros, pins, keep-outs, taps and grid
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]

# ================================================================
# Core size
# ================================================================

# 62 percent of the synthesized cells and the macros, at 2:3.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]

# Whole sites and rows, so that the outline is exact.
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites      [expr {int(ceil($core_width / $site_width))}]
set rows       [expr {int(ceil($core_height / $row_height))}]
if {$rows % 2} { incr rows }

# The two macro rows mirror each other about the core's centre line, so
# the M4 pins of both rows land on tracks only where the core height less
# twice the pin's depth below the macro's top is a whole number of M4
# pitches. The nearest even row count that gives this is taken.
set row_units [$site getHeight]
set depths {}
foreach master_name $macro_masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        lappend depths [expr {[$master getHeight] - ([$box yMin] + [$box yMax]) / 2}] \
            [[$box getTechLayer] getPitch]
        break
    }
}
set aligned 0
foreach step {0 -2 2 -4 4 -6 6 -8 8} {
    set candidate [expr {$rows + $step}]
    set misses 0
    foreach {depth pitch} $depths {
        if {($candidate * $row_units - 2 * $depth) % $pitch} { incr misses }
    }
    if {!$misses} { set rows $candidate; set aligned 1; break }
}
if {!$aligned} { error "floorplan: no row count near $rows puts both macro rows' pins on M4 tracks" }

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# The outline was fixed at RTL freeze; later netlists keep it. The lane
# count measurements derive their own (OUTLINE=netlist).
if {([info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "netlist") || $frozen_sites eq ""} {
    puts "floorplan: outline derived from this netlist, $sites sites and $rows rows"
} else {
    if {$frozen_sites != $sites || $frozen_rows != $rows} {
        puts "floorplan: this netlist would give $sites sites and $rows rows; the frozen outline is kept"
    }
    set sites $frozen_sites
    set rows  $frozen_rows
}

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# ================================================================
# Macros
# ================================================================

# Upper half is cell 0 and lower half cell 1. A macro's pins lie on its
# west edge in R0, so MY turns them east; MX and R180 mirror a row into
# the lower half.
set history   {}
set reference {}
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp $history_pattern $name -> cell antenna]} {
        dict set history $cell $antenna $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp $reference_pattern $name -> cell bank]} {
        dict set reference $cell $bank $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) matches no pattern"
    }
}
foreach {kind table count} [list history $history 8 reference $reference 4] {
    set found 0
    dict for {cell units} $table { incr found [dict size $units] }
    if {$found != $count} { error "floorplan: found $found $kind macros, expected $count" }
}

set reference_width [expr {double([[[dict get $reference 0 0] getMaster] getWidth]) / $dbu}]
set history_width   [expr {double([[[dict get $history 0 0] getMaster] getWidth]) / $dbu}]
set macro_height    [expr {double([[[dict get $history 0 0] getMaster] getHeight]) / $dbu}]

foreach cell {0 1} {
    if {$cell == 0} {
        set y           [expr {$core_y1 - $macro_height}]
        set pins_west   R0
        set pins_east   MY
    } else {
        set y           $core_y0
        set pins_west   MX
        set pins_east   R180
    }

    # reference banks, pins west towards the estimators
    set x [expr {$core_x0 + $reference_west}]
    foreach bank {0 1} {
        lappend placements [dict get $reference $cell $bank] $x $y $pins_west
        set x [expr {$x + $reference_width + $reference_gap}]
    }

    # history macros, antennas 0-1 and 2-3 facing across a channel
    set x [expr {$x - $reference_gap + $history_gap}]
    foreach antenna {0 1 2 3} {
        set orient [expr {$antenna % 2 ? $pins_west : $pins_east}]
        lappend placements [dict get $history $cell $antenna] $x $y $orient
        set x [expr {$x + $history_width + ($antenna % 2 ? $history_gap : $history_channel)}]
    }
    set macro_row_end($cell) $x
}
if {$macro_row_end(0) > $core_x1} {
    error [format "floorplan: macro row ends at %.2f, beyond the core (%.2f)" $macro_row_end(0) $core_x1]
}

foreach {inst x y orient} $placements {
    set x [expr {$site_width * round($x / $site_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

foreach {inst x y orient} $placements {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lassign [[$block findTrackGrid [$box getTechLayer]] getGridPatternY 0] origin count step
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {($pin_y - $origin) % $step} {
            error "floorplan: pin [$iterm getName] of [$inst getName] lies off the tracks"
        }
    }
}

# ================================================================
# Keep-outs
# ================================================================

# A placement halo round every macro leaves its pins room for the hold
# buffers that the 50 ps SRAM input hold needs.
set halo [expr {round($macro_halo * $dbu)}]
foreach {inst x y orient} $placements {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ================================================================
# Pins
# ================================================================

# A later release keeps the pins of the released abstract, shape for
# shape. Its macro is read as a library cell of the block's own name.
if {[info exists ::env(PIN_ABSTRACT)] && $::env(PIN_ABSTRACT) ne ""} {
    read_lef $::env(PIN_ABSTRACT)
    set released [[ord::get_db] findMaster [$block getName]]
    if {$released eq "NULL"} { error "floorplan: $::env(PIN_ABSTRACT) holds no macro [$block getName]" }
    set pin_count 0
    foreach mterm [$released getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set bterm [$block findBTerm [$mterm getName]]
        if {$bterm eq "NULL"} { error "floorplan: released pin [$mterm getName] is not a port" }
        foreach mpin [$mterm getMPins] {
            set bpin [odb::dbBPin_create $bterm]
            foreach box [$mpin getGeometry] {
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            $bpin setPlacementStatus PLACED
        }
        incr pin_count
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no released pin" }
    }
    puts "floorplan: $pin_count pins from $::env(PIN_ABSTRACT)"
} else {
    # The pilot pins stay between the macro rows, where the input band lies.
    set lower_row_top    [expr {$core_y0 + $macro_height + $macro_halo}]
    set upper_row_bottom [expr {$core_y1 - $macro_height - $macro_halo}]
    set die_x1 [expr {double([$die xMax]) / $dbu}]

    set_io_pin_constraint -region [format "left:%.2f-%.2f" $lower_row_top $upper_row_bottom] \
        -pin_names [get_ports {pilot_*}]
    # Each cell's words leave from its own half of the east edge, beside
    # its back-end band.
    set die_y0 [expr {double([$die yMin]) / $dbu}]
    set die_y1 [expr {double([$die yMax]) / $dbu}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" $centre_y $die_y1] \
        -pin_names [get_ports {fe_c0_* eq_c0_*}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" $die_y0 $centre_y] \
        -pin_names [get_ports {fe_c1_* eq_c1_*}]
    set_io_pin_constraint -region right:* -pin_names [get_ports {fe_update eq_valid}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $macro_row_end(1) $die_x1] \
        -pin_names [get_ports {ring_* scan_* core_clk core_rst_n ring_clk ring_rst_n}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

# ================================================================
# Taps and power grid
# ================================================================

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

# ================================================================
# Reserved tracks
# ================================================================

# Every third M7 track belongs to the buses that cross the block, so each
# carries a full-height obstruction. The pattern takes its phase from the
# first track at the core's west edge and runs over the whole die, die
# margins included, so that the buses cross both edges alike. The
# obstructions go in after the grid, which would otherwise shift its M7
# straps off the tracks to keep clear of them.
set tech  [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [$grid getGridX]
set first 0
while {[lindex $tracks $first] < [$core xMin]} { incr first }
set reserved_count 0
set margin_count 0
set track 0
foreach x $tracks {
    if {($track - $first) % $reserved_every == 0} {
        odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
            [expr {$x + $half_width}] [$die yMax]
        incr reserved_count
        if {$x < [$core xMin] || $x > [$core xMax]} { incr margin_count }
    }
    incr track
}
puts "floorplan: $reserved_count reserved $reserved_layer tracks, $margin_count of them in the die margins"

# ================================================================
# Scan flops
# ================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

write_db  $pnr_dir/floorplan.odb
write_def $pnr_dir/floorplan.def
