# ----------------------------------------------------------------
# report_sram_clocks.tcl : SRAM clock arrival and SRAM path slack
# ----------------------------------------------------------------

# Needs report_clocks.tcl for clock_latency and register_clock_pins.

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

proc report_sram_clocks {file} {
    set out [open $file w]
    puts $out [format "%-64s %8s %8s %8s %8s %8s %8s" \
        macro clock_ss regs_ss lead_ss read_ss write_ss hold_ff]

    set worst_lead Inf
    set worst_read Inf
    set worst_write Inf
    set worst_hold Inf
    set macros [get_cells -filter "ref_name =~ fakeram*" *]
    if {[llength $macros] == 0} {
        close $out
        error "report_sram_clocks: no SRAM macros found"
    }
    foreach cell $macros {
        set name [get_full_name $cell]
        set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
        set clock_ss [clock_latency $clock_pin core_clk slow]

        # Registers that write the macro and that take its read data
        set inputs  [get_pins -of_objects $cell -filter "direction == input && name != clk"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set neighbours [lsort -unique [concat \
            [register_clock_pins [get_fanin -to $inputs -startpoints_only]] \
            [register_clock_pins [get_fanout -from $outputs -endpoints_only]]]]
        set latencies {}
        foreach pin $neighbours {
            set latency [clock_latency $pin core_clk slow]
            if {$latency ne ""} { lappend latencies $latency }
        }
        if {$clock_ss eq "" || [llength $latencies] == 0} {
            puts $out "$name: clock or neighbouring registers not found"
            close $out
            error "report_sram_clocks: $name has no clock arrival"
        }
        set regs_ss [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

        # A positive lead is a macro clocked ahead of its registers.
        set lead [expr {$regs_ss - $clock_ss}]
        set read  [worst_path_slack -from $clock_pin -path_delay max -corner slow]
        set write [worst_path_slack -to $inputs -path_delay max -corner slow]
        set hold  [worst_path_slack -to $inputs -path_delay min -corner fast]
        puts $out [format "%-64s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $name $clock_ss $regs_ss $lead $read $write $hold]

        set worst_lead  [expr {min($worst_lead, $lead)}]
        set worst_read  [expr {min($worst_read, $read)}]
        set worst_write [expr {min($worst_write, $write)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
    }
    puts $out [format "%-64s %8s %8s %8.1f %8.1f %8.1f %8.1f" worst "" "" \
        $worst_lead $worst_read $worst_write $worst_hold]
    close $out
}
