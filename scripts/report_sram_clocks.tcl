# ----------------------------------------------------------------
# report_sram_clocks.tcl : SRAM clock arrival and SRAM path slack
# ----------------------------------------------------------------

# Needs report_clocks.tcl for clock_latency and register_clock_pins.

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

# The gate that drives a macro's clock pin, or nothing
proc clock_gate_of {clock_pin} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
    }
    return ""
}

# Every macro's clock must arrive within bar ps of the mean of the
# registers that write it and take its read data.
proc report_sram_clocks {file {bar 12.0}} {
    set out [open $file w]
    puts $out [format "%-64s %8s %8s %8s %8s %9s %9s %8s %8s %8s" \
        macro gate_ss clock_ss regs_ss lead_ss enable_ss enable_ff read_ss write_ss hold_ff]

    set worst_lead 0.0
    set worst_enable_setup Inf
    set worst_enable_hold Inf
    set worst_read Inf
    set worst_write Inf
    set worst_hold Inf
    set missed 0
    set macros [get_cells -filter "ref_name =~ fakeram*" *]
    if {[llength $macros] == 0} {
        close $out
        error "report_sram_clocks: no SRAM macros found"
    }
    foreach cell $macros {
        set name [get_full_name $cell]
        set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
        set clock_ss [clock_latency $clock_pin core_clk slow]

        # Clock gate and its enable check
        set gate [clock_gate_of $clock_pin]
        if {$gate eq ""} {
            puts $out "$name: no clock gate drives the clock pin"
            close $out
            error "report_sram_clocks: $name has no clock gate"
        }
        set gate_ss [clock_latency [get_pins -of_objects $gate -filter "name == CLK"] core_clk slow]
        set enable [get_pins -of_objects $gate -filter "name == ENA"]
        set enable_setup [worst_path_slack -to $enable -path_delay max -corner slow]
        set enable_hold  [worst_path_slack -to $enable -path_delay min -corner fast]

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
        if {$clock_ss eq "" || $gate_ss eq "" || $enable_setup eq "" || $enable_hold eq "" || [llength $latencies] == 0} {
            puts $out "$name: clock, gate, enable check or neighbouring registers not found"
            close $out
            error "report_sram_clocks: $name has no clock arrival or enable check"
        }
        set regs_ss [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

        # A positive lead is a macro clocked ahead of its registers.
        set lead [expr {$regs_ss - $clock_ss}]
        set read  [worst_path_slack -from $clock_pin -path_delay max -corner slow]
        set write [worst_path_slack -to $inputs -path_delay max -corner slow]
        set hold  [worst_path_slack -to $inputs -path_delay min -corner fast]
        puts $out [format "%-64s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f" \
            $name $gate_ss $clock_ss $regs_ss $lead $enable_setup $enable_hold $read $write $hold]

        if {abs($lead) > $bar} { incr missed }
        if {abs($lead) > abs($worst_lead)} { set worst_lead $lead }
        set worst_enable_setup [expr {min($worst_enable_setup, $enable_setup)}]
        set worst_enable_hold  [expr {min($worst_enable_hold, $enable_hold)}]
        set worst_read  [expr {min($worst_read, $read)}]
        set worst_write [expr {min($worst_write, $write)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
    }
    puts $out [format "%-64s %8s %8s %8s %8.1f %9.1f %9.1f %8.1f %8.1f %8.1f" worst "" "" "" \
        $worst_lead $worst_enable_setup $worst_enable_hold $worst_read $worst_write $worst_hold]
    puts $out [format "arrival bar %.1f ps: %s" $bar [expr {$missed ? "missed by $missed macros" : "met"}]]
    close $out
}
