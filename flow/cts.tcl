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
# SRAM clock gates off the tree
# ================================================================

# Each SRAM's clock comes from a clock gate of its own, whose output drives
# nothing else. The tree builder would balance the twelve gates as a tree
# of their own, so their clock pins are taken off here and hung on the
# register tree once it stands.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    dict set sram_gates $gate [list $inst [$pin getNet]]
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
# SRAM clock gates on the register tree
# ================================================================

# Nets of the tree below a clock root, through buffers only, so that the
# gate's clock stays of the same polarity and ungated.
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

proc net_distance {net x y} {
    set best Inf
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [get_ports [$net getName]]
}

# Registers that write the macro and that take its read data
proc macro_register_arrival {macro} {
    set cell    [get_cells [$macro getName]]
    set inputs  [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set pins [lsort -unique [concat \
        [register_clock_pins [get_fanin -to $inputs -startpoints_only]] \
        [register_clock_pins [get_fanout -from $outputs -endpoints_only]]]]
    set latencies {}
    foreach pin $pins {
        set latency [clock_latency $pin core_clk slow]
        if {$latency ne ""} { lappend latencies $latency }
    }
    if {[llength $latencies] == 0} { error "cts: no registers found around [$macro getName]" }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

source [file join [file dirname [info script]] .. scripts report_clocks.tcl]

# Each gate is upsized for the 25 fF of the macro pin and placed just
# outside the halo, on the pin's side, where nothing else drives the pin.
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
set trees {}
dict for {gate found} $sram_gates {
    lassign $found inst clock_net
    $gate swapMaster $gate_master
    lassign [[$inst findITerm clk] getAvgXY] ok x y
    set box [$inst getBBox]
    set gate_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap - [$gate_master getWidth] : [$box xMax] + $gap}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    if {![dict exists $trees $clock_net]} {
        dict set trees $clock_net [tree_nets $clock_net]
    }

    # Nearest tree net first
    set best Inf
    foreach net [dict get $trees $clock_net] {
        set distance [net_distance $net $x $y]
        if {$distance < $best} { set best $distance; set tap $net }
    }
    [$gate findITerm CLK] connect $tap
    dict set sram_gates $gate [list $inst $clock_net $tap]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each gate is tried on the tree nets within reach of the macro, nearest
# first, and stays on the one that clocks the macro closest to
# sram_gate_lead ps before the mean arrival of the registers around it.
# Routing adds delay that the estimate here does not see, and an early
# macro can still be delayed by a buffer below while a late one has no
# remedy, so a miss on the late side counts sram_gate_late_weight times.
# The wire to a far tap adds as much delay as the gate itself, so every
# try is timed with its parasitics. Where the best tap still clocks the
# macro more than sram_gate_fit ps late, the taps are tried again with
# the gate's SLVT twin, which has the same footprint and a shorter delay.
set reach [expr {round($sram_gate_reach * $dbu)}]
set fast_master [[ord::get_db] findMaster $sram_fast_gate]
dict for {gate found} $sram_gates {
    lassign $found inst clock_net tap
    set target [macro_register_arrival $inst]
    set clock_pin [get_pins [$inst getName]/clk]
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    set candidates {}
    foreach net [dict get $trees $clock_net] {
        set distance [net_distance $net $x $y]
        if {$distance <= $reach} { lappend candidates [list $distance $net] }
    }
    set tries [lrange [lsort -integer -index 0 $candidates] 0 [expr {$sram_gate_tries - 1}]]
    set best Inf
    set late 0.0
    foreach master [list $gate_master $fast_master] {
        if {$master eq $fast_master && $late <= $sram_gate_fit} break
        $gate swapMaster $master
        foreach candidate $tries {
            set net [lindex $candidate 1]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $net
            estimate_parasitics -placement
            set arrival [clock_latency $clock_pin core_clk slow]
            set miss [expr {$arrival - ($target - $sram_gate_lead)}]
            if {$miss > 0} { set miss [expr {$miss * $sram_gate_late_weight}] }
            set miss [expr {abs($miss)}]
            if {$miss < $best} {
                set best $miss
                set tap $net
                set best_master $master
                set late [expr {$arrival - $target}]
            }
        }
    }
    $gate swapMaster $best_master
    if {$best_master eq $fast_master} { puts "cts: [$inst getName] gated by a $sram_fast_gate" }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
    estimate_parasitics -placement

    # Taps lie a buffer's delay apart, so a macro clocked early by more
    # than sram_gate_fit gets a clock buffer of its own in front of its
    # gate, of the size that brings it closest to its registers.
    set arrival [clock_latency $clock_pin core_clk slow]
    if {$target - $arrival > $sram_gate_fit} {
        set name   [$gate getName]_delay
        set net    [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] $name]
        lassign [$gate getLocation] gate_x gate_y
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $net
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        set best     [expr {$target - $arrival}]
        set best_fit ""
        foreach master $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set miss [expr {abs([clock_latency $clock_pin core_clk slow] - $target)}]
            if {$miss < $best} { set best $miss; set best_fit $master }
        }
        if {$best_fit eq ""} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $tap
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            $buffer swapMaster [[ord::get_db] findMaster $best_fit]
            puts "cts: [$inst getName] clocked through a $best_fit of its own"
        }
        estimate_parasitics -placement
    }
    puts [format "cts: %s gated from %s, registers at %.1f ps, macro at %.1f ps" \
        [$inst getName] [$tap getName] $target [clock_latency $clock_pin core_clk slow]]
}
detailed_placement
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
source [file join [file dirname [info script]] .. scripts report_clock_leaves.tcl]
report_clock_leaves core_clk $pnr_dir/cts_clocks.rpt

# ================================================================
# Spare flops off the trees
# ================================================================

# A sink is any clock pin that a clock port reaches through buffers,
# inverters and clock gates. The spares' clock pins are tied, so none
# of them may be found here.
set report [open $pnr_dir/cts_clocks.rpt a]
puts $report ""
set found 0
foreach clock {core_clk ring_clk} {
    set nets  [list [[$block findBTerm $clock] getNet]]
    set sinks 0
    set spares {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $spare_pattern [$inst getName]]} { lappend spares [$inst getName] }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
    }
    set line [format "%-9s spare flops among clock sinks: %d of %d sinks" $clock [llength $spares] $sinks]
    puts "cts: $line"
    puts $report $line
    if {[llength $spares]} {
        puts "cts: $clock reaches [lrange $spares 0 9]"
        incr found [llength $spares]
    }
}
close $report
if {$found} { error "cts: $found spare cells on the clock trees" }

write_db  $pnr_dir/cts.odb
write_def $pnr_dir/cts.def
