# ----------------------------------------------------------------
# report_spares.tcl : spare clusters, their share and reach
# ----------------------------------------------------------------
# Reads LAYOUT_DEF from the environment.

set settings [file join [file dirname [info script]] .. flow settings.tcl]
set reach_script [file join [file dirname [info script]] spare_reach.py]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

if {[catch {
    set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
    source $settings
    if {$def_file eq "" || ![file readable $def_file]} { error "cannot read '$def_file'" }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag [concat $vt_tags R] { read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_def $def_file

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ================================================================
    # Cells and area
    # ================================================================

    # Standard cells are those placed in rows, less taps and fillers.
    set clusters   [dict create]
    set by_master  [dict create]
    set cell_count 0
    set cell_area  0.0
    set spare_area 0.0
    set loose      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {![regexp $spare_pattern [$inst getName] -> number]} continue
        dict lappend clusters $number $inst
        dict incr by_master [$master getName]
        set spare_area [expr {$spare_area + $area}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            if {[incr loose] <= 5} { fail "spare [$inst getName] is not fixed" }
        }
    }
    if {$loose > 5} { fail "[expr {$loose - 5}] more spares not fixed" }
    if {[dict size $clusters] == 0} { error "no spare cells in $def_file" }
    set spare_count [tcl::mathop::+ {*}[dict values $by_master]]

    puts "spare cells by type"
    foreach master [lsort [dict keys $by_master]] {
        puts [format "  %-24s %6d" $master [dict get $by_master $master]]
    }
    puts [format "  %-24s %6d in %d clusters" total $spare_count [dict size $clusters]]
    puts ""
    puts [format "%-20s %10s %10s" "" "with" "without"]
    puts [format "%-20s %10d %10d" "placed cells" $cell_count [expr {$cell_count - $spare_count}]]
    puts [format "%-20s %10.1f %10.1f" "standard cells, um2" $cell_area [expr {$cell_area - $spare_area}]]
    puts ""

    set share [expr {$spare_area / $cell_area}]
    lassign $spare_share share_low share_high
    puts [format "spare area %.1f um2, %.2f%% of the standard-cell area (%.0f%% to %.0f%%)" \
        $spare_area [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]
    if {$share < $share_low || $share > $share_high} {
        fail [format "spare share %.2f%% is outside %.0f%% to %.0f%%" [expr {100 * $share}] \
            [expr {100 * $share_low}] [expr {100 * $share_high}]]
    }

    # ================================================================
    # Clusters whole
    # ================================================================

    # Every cluster holds the listed cells, and each of their inputs is
    # on a tie net of its own cluster with no other cell on it.
    set expected [lsort $spare_cells]
    set broken 0
    dict for {number insts} $clusters {
        set logic {}
        set faults {}
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {$master ne $spare_tie} { lappend logic $master }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    if {[$iterm getIoType] eq "INPUT"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open" }
                    continue
                }
                if {$master ne $spare_tie && [$iterm getIoType] ne "INPUT"} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {![regexp $spare_pattern [$owner getName] -> found] || $found ne $number} {
                        lappend faults "[$net getName] reaches [$owner getName]"
                    } elseif {[$other getIoType] eq "OUTPUT" && [[$owner getMaster] getName] ne $spare_tie} {
                        lappend faults "[$net getName] is driven by [$owner getName]"
                    }
                }
            }
        }
        if {[lsort $logic] ne $expected} { lappend faults "holds [llength $logic] cells other than the listed ones" }
        if {[llength $faults]} {
            if {[incr broken] <= 5} { fail "cluster $number: [lindex [lsort -unique $faults] 0]" }
        }
    }
    if {$broken > 5} { fail "[expr {$broken - 5}] more clusters changed" }
    puts "[expr {[dict size $clusters] - $broken}] of [dict size $clusters] clusters whole, every input on a tie of its own cluster"

    # ================================================================
    # Revision ties
    # ================================================================

    # Each pair abuts in one row, and exactly one of the two drives the bit.
    if {$revision_ties} {
        set pairs 0
        for {set bit 0} {$bit < $revision_bits} {incr bit} {
            set insts {}
            set used 0
            foreach {kind pin} {high H low L} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [format $revision_name $bit $kind]]]
                if {$inst eq "NULL"} { break }
                lappend insts $inst
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} { incr used }
            }
            if {[llength $insts] != 2} { fail "revision bit $bit has no pair of ties"; continue }
            lassign $insts high low
            set one [$high getBBox]
            set two [$low getBBox]
            set abut [expr {[$one yMin] == [$two yMin] && [$high getOrient] eq [$low getOrient]
                && ([$one xMax] == [$two xMin] || [$two xMax] == [$one xMin])}]
            set fixed [expr {[$high getPlacementStatus] in {FIRM LOCKED} && [$low getPlacementStatus] in {FIRM LOCKED}}]
            if {!$abut}       { fail "revision bit $bit: ties do not abut" }
            if {!$fixed}      { fail "revision bit $bit: ties are not fixed" }
            if {$used != 1}   { fail "revision bit $bit: $used ties drive the bit" }
            if {$abut && $fixed && $used == 1} { incr pairs }
        }
        puts "$pairs of $revision_bits revision tie pairs side by side and fixed"
    }

    # ================================================================
    # Reach
    # ================================================================

    # Every site centre of every row against every spare cell
    set layout [file tempfile layout_file spare_reach.txt]
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $layout "row [$box xMin] [$box yMin] [$row getSpacing] [$row getSiteCount] [$box dy]"
    }
    dict for {number insts} $clusters {
        foreach inst $insts {
            set box [$inst getBBox]
            puts $layout "cell [scan $number %d] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    close $layout
    set result [exec python3 $reach_script $layout_file]
    file delete $layout_file
    if {![regexp {^farthest (\d+) (\d+) ([0-9.]+) (\d+)$} [string trim $result] -> x y distance cluster]} {
        error "cannot parse '$result'"
    }
    set distance [expr {$distance / $dbu}]
    puts [format "farthest site at %.2f %.2f um, %.2f um from cluster %03d (at most %.0f)" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $cluster $spare_reach]
    if {$distance > $spare_reach} {
        fail [format "site at %.2f %.2f um is %.2f um from the nearest spare, over %.0f" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $spare_reach]
    }
} message]} {
    puts "FAIL: report could not run: $message"
    exit 1
}

if {$failures} {
    puts "spares: $failures failures"
    exit 1
}
puts "spares: pass"
exit 0
