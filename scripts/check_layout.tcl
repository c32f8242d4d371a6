# ----------------------------------------------------------------
# check_layout.tcl : floorplan, scan and layer rules of a layout
# ----------------------------------------------------------------
# Reads LAYOUT_DEF and SCAN_CHAIN_FILE from the environment.

set settings [file join [file dirname [info script]] .. flow settings.tcl]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

if {[catch {
    set def_file   [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
    set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : ""}]
    source $settings
    foreach file [list $def_file $chain_file] {
        if {$file eq "" || ![file readable $file]} { error "cannot read '$file'" }
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag [concat $vt_tags R] { read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_def $def_file

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]

    # ================================================================
    # Flow settings
    # ================================================================

    foreach {name value} {core_utilization 0.62 core_aspect 1.5 reserved_layer M7 reserved_every 3
                          scan_chain_count 20 ring_chain 19} {
        if {[set $name] ne $value} { fail "setting $name is [set $name], expected $value" }
    }

    # ================================================================
    # Outline and utilization
    # ================================================================

    set core_width  [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set aspect [expr {$core_height / $core_width}]
    if {abs($aspect - $core_aspect) > 0.01} { fail [format "core aspect %.3f, expected %.3f" $aspect $core_aspect] }

    set used 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }

    # SLVT share of the placed cells, against the standby budget
    set slvt_share [expr {double($slvt) / max($cells, 1)}]
    puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $slvt_share}]]
    if {$slvt_share > 0.28} { fail [format "SLVT share %.1f%% over 28%%" [expr {100 * $slvt_share}]] }
    set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
    puts [format "utilization %.1f%% of %.2f x %.2f um, %d instances" [expr {100 * $utilization}] $core_width $core_height $cells]
    if {$utilization < $core_utilization - 0.02 || $utilization > $max_utilization} {
        fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * ($core_utilization - 0.02)}] [expr {100 * $max_utilization}]]
    }

    # ================================================================
    # Macros
    # ================================================================

    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set box  [$inst getBBox]
        set orient [$inst getOrient]
        if {[regexp $history_pattern $name -> cell unit]} {
            set kind history
        } elseif {[regexp $reference_pattern $name -> cell unit]} {
            set kind reference
        } else {
            fail "macro $name matches no pattern"
            continue
        }
        dict set macros $kind,$cell,$unit $inst
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { fail "macro $name is not fixed" }
        if {$cell == 0} {
            if {[$box yMax] != [$core yMax]} { fail "macro $name is not against the north edge" }
            if {$orient ni {R0 MY}} { fail "macro $name of the upper half is $orient" }
        } else {
            if {[$box yMin] != [$core yMin]} { fail "macro $name is not against the south edge" }
            if {$orient ni {MX R180}} { fail "macro $name of the lower half is $orient" }
        }
        set pins_east [expr {$orient in {MY R180}}]
        if {$kind eq "reference" && $pins_east} { fail "reference macro $name has its pins east" }
        if {$kind eq "history" && $pins_east != ($unit % 2 == 0)} { fail "history macro $name does not face its pair" }
    }
    if {[dict size $macros] != 12} { fail "found [dict size $macros] macros, expected 12" }

    # mirror images about the centre line, references west of every history macro
    dict for {key inst} $macros {
        lassign [split $key ,] kind cell unit
        if {$cell != 0} continue
        set other [dict get $macros $kind,1,$unit]
        set upper [$inst getBBox]
        set lower [$other getBBox]
        if {[$upper xMin] != [$lower xMin] || [$upper yMax] + [$lower yMin] != 2 * $centre_y} {
            fail "macro [$other getName] is not the mirror of [$inst getName]"
        }
    }
    foreach cell {0 1} {
        set reference_east 0
        set history_west [$die xMax]
        dict for {key inst} $macros {
            lassign [split $key ,] kind owner unit
            if {$owner != $cell} continue
            if {$kind eq "reference"} { set reference_east [expr {max($reference_east, [[$inst getBBox] xMax])}] }
            if {$kind eq "history"}   { set history_west [expr {min($history_west, [[$inst getBBox] xMin])}] }
        }
        if {$reference_east > $history_west} { fail "cell $cell has a history macro west of a reference macro" }
    }

    # ================================================================
    # Keep-outs
    # ================================================================

    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    dict for {key macro} $macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                if {[incr intruders] <= 5} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
            }
        }
    }
    if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells in macro keep-outs" }

    # ================================================================
    # Pins
    # ================================================================

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -regexp -- $name {
            {^pilot_}                      { set edge west }
            {^(fe|eq)_}                    { set edge east }
            {^(ring_|scan_|core_|ring_)}   { set edge south }
            default                        { set edge none }
        }
        if {$edge eq "none"} { fail "pin $name has no edge by prefix"; continue }
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set on [dict create \
                    west  [expr {[$shape xMin] == [$die xMin]}] \
                    east  [expr {[$shape xMax] == [$die xMax]}] \
                    south [expr {[$shape yMin] == [$die yMin]}]]
                if {![dict get $on $edge]} { fail "pin $name is not on the $edge edge" }
                if {[[$shape getTechLayer] getRoutingLevel] > 7} { fail "pin $name is on $layer" }
            }
        }
    }

    # ================================================================
    # Routing layers and the M7 reservation
    # ================================================================

    set m7    [$tech findLayer $reserved_layer]
    set grid  [$block findTrackGrid $m7]
    set band  [expr {[$m7 getWidth] / 2}]
    # Every third track over the whole die, margins included, in the
    # phase of the first track at the core's west edge
    set tracks [$grid getGridX]
    set first 0
    while {[lindex $tracks $first] < [$core xMin]} { incr first }
    set reserved {}
    set margin 0
    set track 0
    foreach x $tracks {
        if {($track - $first) % $reserved_every == 0} {
            lappend reserved $x
            if {$x < [$core xMin] || $x > [$core xMax]} { incr margin }
        }
        incr track
    }
    if {[lindex $reserved 0] - [$die xMin] >= $reserved_every * [lindex [$grid getGridPatternX 0] 2]} {
        fail "the first reserved track lies [expr {[lindex $reserved 0] - [$die xMin]}] dbu from the west die edge"
    }
    puts "[llength $reserved] reserved $reserved_layer tracks, $margin in the die margins"
    proc on_reserved {x0 x1} {
        upvar reserved reserved band band
        foreach x $reserved {
            if {$x1 > $x - $band && $x0 < $x + $band} { return $x }
        }
        return ""
    }

    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]] ne ""} { incr blocked }
    }
    if {$blocked < [llength $reserved]} { fail "$blocked routing blockages for [llength $reserved] reserved tracks" }

    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] eq $m7 && [on_reserved [$shape xMin] [$shape xMax]] ne ""} {
                    fail "pin [$bterm getName] lies on a reserved track"
                }
            }
        }
    }

    # A via counts by its outline when M7 is one of its metals.
    proc touches_m7 {via} {
        upvar m7 m7
        expr {$via ne "NULL" && ([$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7)}
    }
    set bad_layers 0
    set on_track 0
    set off_track 0
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    set hit [touches_m7 $via]
                } else {
                    set hit [expr {[$shape getTechLayer] eq $m7}]
                    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    if {$hit && ($centre - [lindex $reserved 0]) % $pitch} { incr off_track }
                }
                if {$hit && [on_reserved [$shape xMin] [$shape xMax]] ne ""} { incr on_track }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set hit [touches_m7 $via]
                    if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > 7} { incr bad_layers }
                } else {
                    set hit [expr {[$shape getTechLayer] eq $m7}]
                    if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr bad_layers }
                }
                if {$hit && [on_reserved [$shape xMin] [$shape xMax]] ne ""} { incr on_track }
            }
        }
    }
    if {$bad_layers} { fail "$bad_layers signal shapes above M7" }
    if {$off_track} { fail "$off_track supply straps off the $reserved_layer tracks" }
    if {$on_track} { fail "$on_track shapes of the block on reserved $reserved_layer tracks" }

    # ================================================================
    # SRAM clock gates
    # ================================================================

    # The macros are in no chain, so their gates keep the test enable
    # tied low and clock them by their enable in shift as in function.
    set macro_gates 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name  [$inst getName]
        set clock [[$inst findITerm clk] getNet]
        set gate  "NULL"
        if {$clock ne "NULL"} {
            foreach iterm [$clock getITerms] {
                if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
            }
        }
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            fail "macro $name is not clocked by a clock gate"
            continue
        }
        set enable [[$gate findITerm SE] getNet]
        set tied 0
        if {$enable ne "NULL"} {
            foreach iterm [$enable getITerms] {
                if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} {
            set net_name [expr {$enable eq "NULL" ? "no net" : "net [$enable getName]"}]
            fail "clock gate [$gate getName] of macro $name has its test enable on $net_name, not tied low"
            continue
        }
        incr macro_gates
    }
    puts "sram clock gates: $macro_gates with the test enable tied low"

    # ================================================================
    # Scan chains
    # ================================================================

    # Nets that a chain net reaches through repair buffers and inverter
    # pairs, with the number of inversions on the way. Repair also takes
    # clock inverters (CKINVDC) as repeaters.
    proc reach {net} {
        set found [dict create $net 0]
        set queue [list $net 0]
        while {[llength $queue]} {
            set queue [lassign $queue here parity]
            foreach iterm [$here getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
                set turn [regexp {^(CK)?INV} $master]
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set next [$out getNet]
                    if {[dict exists $found $next]} continue
                    dict set found $next [expr {($parity + $turn) % 2}]
                    lappend queue $next [expr {($parity + $turn) % 2}]
                }
            }
        }
        return $found
    }
    proc joins {from to} {
        set found [reach $from]
        expr {[dict exists $found $to] && [dict get $found $to] == 0}
    }

    set chains {}
    set current ""
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
            dict set chains $chain [list $clock $length {}]
            set current $chain
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
            set entry [dict get $chains $current]
            dict set chains $current [lreplace $entry 2 2 [concat [lindex $entry 2] [list $name]]]
        } elseif {[string trim $line] ne ""} {
            close $file
            error "cannot parse chain line '$line'"
        }
    }
    close $file

    if {[dict size $chains] != $scan_chain_count} { fail "[dict size $chains] chains, expected $scan_chain_count" }

    # A spare flop that a metal fix put to use is spliced into a chain,
    # which then holds one flop more than its neighbours.
    set lengths {}
    set chained {}
    dict for {chain entry} $chains {
        lassign $entry clock length flops
        set expected [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
        if {$clock ne $expected} { fail "chain $chain shifts in $clock, expected $expected" }
        if {$length != [llength $flops]} { fail "chain $chain lists [llength $flops] flops, header says $length" }
        set spliced [llength [lsearch -all -regexp $flops $spare_pattern]]
        if {$spliced > 1} { fail "chain $chain holds $spliced spare flops, at most one may be spliced in" }
        if {$chain != $ring_chain} { lappend lengths [expr {$length - $spliced}] }
        foreach name $flops { dict set chained $name $chain }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { fail "chain $chain: no flop $name"; break }
            if {[regexp $synchronizer_pattern [string map {\\ {}} $name]]} { fail "chain $chain holds synchronizer flop $name" }
            if {![joins $net [[$inst findITerm SI] getNet]]} { fail "chain $chain is broken at $name"; break }
            set net [[$inst findITerm QN] getNet]
        }
        if {![joins $net [[$block findBTerm "scan_out\[$chain\]"] getNet]]} { fail "chain $chain does not end on scan_out\[$chain\]" }
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "core_clk chain lengths differ: [lsort -integer $lengths]"
    }
    puts "scan: [dict size $chains] chains, core_clk lengths [lsort -integer -unique $lengths] without spliced spares"

    # ================================================================
    # Flops in no chain
    # ================================================================

    # Every flop shifts in a chain but the synchronizers and the spares.
    set unchained 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[dict exists $chained $name]} continue
        if {[regexp $synchronizer_pattern [string map {\\ {}} $name]]} continue
        if {[regexp $spare_pattern $name]} { incr spares; continue }
        if {[incr unchained] <= 5} { fail "flop $name is in no chain" }
    }
    if {$unchained > 5} { fail "[expr {$unchained - 5}] more flops in no chain" }
    puts "scan: $unchained flops in no chain, $spares spare flops unused"
} message]} {
    puts "FAIL: check could not run: $message"
    exit 1
}

if {$failures} {
    puts "check_layout: $failures failures"
    exit 1
}
puts "check_layout: pass"
exit 0
