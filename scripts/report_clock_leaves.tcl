# ----------------------------------------------------------------
# report_clock_leaves.tcl : clock tree buffers and leaf fill by level
# ----------------------------------------------------------------

# Buffers of one clock's tree by level, apart for the ungated tree and
# the trees behind clock gates. A leaf is a buffer that drives
# registers, and its fill is the mean count of registers it drives. A
# fill far under the cluster size marks a tree split finer than its
# sinks need.
proc report_clock_leaves {clock file} {
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $clock] getNet] 0 ungated port]]
    set counts {}
    set levels {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] net level part driver
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {$level + 1}] $part buffer] }
            } elseif {[string match ICG* $master]} {
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} { lappend queue [list $out $level gated gate] }
            } elseif {![[$inst getMaster] isBlock]} {
                incr registers
            }
        }
        if {$driver ne "buffer"} continue
        dict set levels $part $level 1
        dict incr counts "$part $level buffers"
        if {$registers} {
            dict incr counts "$part $level leaves"
            dict incr counts "$part $level registers" $registers
        }
    }

    set out [open $file a]
    puts $out [format "%-9s %-8s %5s %8s %7s %10s %9s" clock tree level buffers leaves registers "leaf fill"]
    foreach part {ungated gated} {
        set total 0
        if {![dict exists $levels $part]} continue
        foreach level [lsort -integer [dict keys [dict get $levels $part]]] {
            set buffers [dict get $counts "$part $level buffers"]
            set leaves 0
            set registers 0
            if {[dict exists $counts "$part $level leaves"]} {
                set leaves    [dict get $counts "$part $level leaves"]
                set registers [dict get $counts "$part $level registers"]
            }
            set fill [expr {$leaves ? [format %.1f [expr {double($registers) / $leaves}]] : "-"}]
            puts $out [format "%-9s %-8s %5d %8d %7d %10d %9s" $clock $part $level $buffers $leaves $registers $fill]
            incr total $buffers
        }
        puts $out [format "%-9s %-8s %5s %8d" $clock $part all $total]
    }
    close $out
}
