# ----------------------------------------------------------------
# scan_stitch.tcl : scan chains ordered by placement
# ----------------------------------------------------------------

set block [ord::get_db_block]

# ================================================================
# Flops by clock domain
# ================================================================

# Trace each clock pin back through clock gates, buffers and inverters
# to the clock port that drives it.
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach input {CLK A} {
                set term [$inst findITerm $input]
                if {$term ne "NULL" && [$term getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                    set source [clock_source [$term getNet]]
                    break
                }
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

set open_net [$block findNet scan_tie_low]
set domains  {core_clk {} ring_clk {}}
foreach iterm [$open_net getITerms] {
    set inst  [$iterm getInst]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# ================================================================
# Order by location
# ================================================================

# Rows of 20 um are walked east and west in turn, so that consecutive
# flops of a chain lie close together; the walk is then cut into chains
# of equal length.
set band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
proc walk {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
set core_flops [walk [dict get $domains core_clk] $band]
set core_count [expr {$scan_chain_count - 1}]
set total      [llength $core_flops]
for {set chain 0} {$chain < $core_count} {incr chain} {
    set first [expr {$chain * $total / $core_count}]
    set last  [expr {($chain + 1) * $total / $core_count - 1}]
    dict set chains $chain [list core_clk [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [list ring_clk [walk [dict get $domains ring_clk] $band]]

# ================================================================
# Stitch
# ================================================================

# A net left without loads loses its tie or buffer driver, and so on
# back along a buffer chain. A dead net that kept the port's name would
# read as a second driver of the port.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} { return }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} { return }
        set next NULL
        if {[string match BUF* $master]} { set next [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# SDFH has only QN, so every stage inverts the shifted data; the chain
# file lets the shift test account for it.
set record [open $pnr_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    lassign $entry clock flops
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $net
    }
    puts $record "chain $chain $clock [llength $flops]"
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        puts $record "  [$inst getName]"
    }

    # The tie and buffers of the RTL's constant scan output go, and the
    # port joins the last flop's output net.
    set old [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $old
    $out_port connect $net
}
close $record

if {[llength [$open_net getITerms]] != 0} { error "scan_stitch: flops left without a chain" }
odb::dbNet_destroy $open_net
puts "scan_stitch: [dict size $chains] chains, core_clk [llength $core_flops] flops, ring_clk [llength [dict get $domains ring_clk]] flops"
