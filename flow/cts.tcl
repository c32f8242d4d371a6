# ----------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

read_db $pnr_dir/place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ================================================================
# SRAM clock pins off the tree
# ================================================================

# The tree builder would put the twelve SRAMs on a tree of their own,
# balanced apart from the registers. Their clock pins are taken off here
# and hung on the register tree once it stands.
set sram_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [$inst findITerm clk]
    dict set sram_clock $inst [$pin getNet]
    $pin disconnect
}

# ================================================================
# Clock trees
# ================================================================

set_max_fanout $max_fanout [current_design]
clock_tree_synthesis \
    -root_buf   $clock_root_buffer \
    -buf_list   $clock_buffers \
    -max_slew   $clock_max_slew \
    -max_skew   $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -apply_ndr  root_only

# ================================================================
# SRAM clock pins on the register tree
# ================================================================

# Each SRAM gets a strong buffer of its own beside its clock pin, whose
# 25 fF would slow a shared net. The buffer is fed from the tree one
# level above the leaves, over the net that reaches closest, so the SRAM
# is clocked with the registers around it rather than on a tree of its
# own. Only nets reached from the SRAM's old clock net through buffers
# qualify, so the clock stays ungated and of the same polarity.
proc tree_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return $nets
}

# Nets of the tree that drive a buffer which drives no further buffer.
proc above_leaf_nets {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set leaf 1
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            if {$leaf} { lappend found $net; break }
        }
    }
    return $found
}

proc net_distance {net x y} {
    set best Inf
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

set trees    {}
set branches {}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set gap [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
set count 0
foreach {inst clock_net} $sram_clock {
    if {![dict exists $trees $clock_net]} {
        dict set trees $clock_net [tree_nets $clock_net]
        dict set branches $clock_net [above_leaf_nets [dict get $trees $clock_net]]
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set target $clock_net
    set best Inf
    foreach net [dict get $branches $clock_net] {
        set distance [net_distance $net $x $y]
        if {$distance < $best} { set best $distance; set target $net }
    }

    # The buffer stands just outside the halo, on the pin's side.
    set box [$inst getBBox]
    set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap - [$buffer_master getWidth] : [$box xMax] + $gap}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net    [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $target
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr count
    puts "cts: [$inst getName] clocked from [$target getName]"
}
global_connect

# ================================================================
# Timing repair
# ================================================================

# The port budgets follow the tree: the SDC is read again so that every
# port delay counts from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold  -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement

# ================================================================
# Reports
# ================================================================

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_design_area

source [file join [file dirname [info script]] .. scripts report_clocks.tcl]
report_port_clocks $pnr_dir/cts_clocks.rpt

write_db  $pnr_dir/cts.odb
write_def $pnr_dir/cts.def
