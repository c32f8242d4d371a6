# ----------------------------------------------------------------
# report_clocks.tcl : insertion delay and skew at port registers
# ----------------------------------------------------------------

# Rising-edge latency of a register clock pin at one corner, midway
# between early and late, or "" where the clock does not reach it.
proc clock_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc register_clock_pins {pins} {
    set clock_pins {}
    foreach cell [get_cells -of_objects $pins] {
        if {[get_property $cell is_macro]} continue
        set found [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $found]} { lappend clock_pins {*}$found }
    }
    return $clock_pins
}

proc latency_figures {latencies} {
    set count [llength $latencies]
    if {$count == 0} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    list $count [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]
}

proc report_port_clocks {file} {
    set out [open $file w]

    # ================================================================
    # Registers on port paths
    # ================================================================

    # Clocks, resets and the scan controls have no port budget.
    set skip [get_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}]
    set inputs  {}
    set outputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $skip $port] < 0} { lappend inputs $port }
    }
    foreach port [all_outputs] { lappend outputs $port }
    set capture [register_clock_pins [get_fanout -from $inputs -endpoints_only]]
    set launch  [register_clock_pins [get_fanin -to $outputs -startpoints_only]]
    set port_pins [lsort -unique [concat $capture $launch]]

    puts $out [format "%-9s %-6s %-10s %7s %8s %8s %8s %8s %8s" \
        clock corner registers count min mean max spread limit]
    foreach clock {core_clk ring_clk} {
        set period [get_property [get_clocks $clock] period]
        set limit  [expr {max(0.05 * $period, 30.0)}]
        set all_pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
        foreach corner {slow fast} {
            set all_latencies {}
            foreach pin $all_pins {
                set latency [clock_latency $pin $clock $corner]
                if {$latency ne ""} { lappend all_latencies $latency }
            }
            lassign [latency_figures $all_latencies] count low mean high
            puts $out [format "%-9s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" \
                $clock $corner all $count $low $mean $high [expr {$high - $low}]]

            # Port registers are judged against the mean of all registers.
            set port_latencies {}
            foreach pin $port_pins {
                set latency [clock_latency $pin $clock $corner]
                if {$latency ne ""} { lappend port_latencies $latency }
            }
            lassign [latency_figures $port_latencies] count low port_mean high
            set off [expr {$count ? max(abs($low - $mean), abs($high - $mean)) : 0.0}]
            puts $out [format "%-9s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f %8.1f%s" \
                $clock $corner port $count $low $port_mean $high $off $limit \
                [expr {$off > $limit ? "  over" : ""}]]
        }
    }

    # ================================================================
    # Tree summary
    # ================================================================

    puts $out ""
    foreach corner {slow fast} {
        puts $out "corner $corner"
        with_output_to_variable text [list report_clock_skew -scene $corner]
        puts $out $text
    }
    close $out
}
