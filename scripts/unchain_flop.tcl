# ----------------------------------------------------------------
# unchain_flop.tcl : one flop cut out of its scan chain
# ----------------------------------------------------------------
# Reads LAYOUT_DEF and SCAN_CHAIN_FILE; writes DAMAGED_DEF and
# DAMAGED_CHAINS.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [concat $vt_tags R] { read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# ================================================================
# Chains
# ================================================================

set order  {}
set clocks [dict create]
set chains [dict create]
set file [open $::env(SCAN_CHAIN_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        lappend order $chain
        dict set clocks $chain $clock
        dict set chains $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $file

# ================================================================
# Cut
# ================================================================

# The flop in the middle of the longest core_clk chain leaves it, and
# its successor takes the flop's scan input net, so that the chain stays
# whole and its length stays within one of the others.
set longest ""
foreach chain $order {
    if {$chain == $ring_chain} continue
    if {$longest eq "" || [llength [dict get $chains $chain]] > [llength [dict get $chains $longest]]} {
        set longest $chain
    }
}
set flops [dict get $chains $longest]
set index [expr {[llength $flops] / 2}]
set cut  [$block findInst [lindex $flops $index]]
set next [$block findInst [lindex $flops [expr {$index + 1}]]]
set scan_in [$next findITerm SI]
$scan_in disconnect
$scan_in connect [[$cut findITerm SI] getNet]
dict set chains $longest [lreplace $flops $index $index]

write_def $::env(DAMAGED_DEF)
set file [open $::env(DAMAGED_CHAINS) w]
foreach chain $order {
    set flops [dict get $chains $chain]
    puts $file "chain $chain [dict get $clocks $chain] [llength $flops]"
    foreach name $flops { puts $file "  $name" }
}
close $file
puts "unchain_flop: [$cut getName] cut out of chain $longest"
