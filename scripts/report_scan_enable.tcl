# ----------------------------------------------------------------
# report_scan_enable.tcl : scan control trees at one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

set corner [lindex $view_corners 0]
read_spef -corner $corner $::env(SCAN_SPEF)

# The shift constraints are read before the tree counts as built, so
# that no port delay takes a reference pin. Every arrival below then
# counts from the clock edge at the port.
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

set clocks [list core_clk ring_clk]
set out [open $::env(SCAN_FIGURES) w]
puts $out "corner $corner"

# Earliest and latest arrival at a pin from the rising edge of CLOCK,
# of the pin's own TRANSITIONS (r, f or both), or an empty list where
# that edge does not arrive.
proc arrival_window {pin clock transitions} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {[string first "($clock ^)" $line] < 0} continue
        foreach {match low high} [regexp -all -inline "\[$transitions\] (-?\[0-9.\]+):(-?\[0-9.\]+)" $line] {
            lappend early $low
            lappend late $high
        }
    }
    if {![llength $early]} { return {} }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Extremes of those arrivals at PINS: the count that the edge reaches,
# the earliest and its pin, the latest and its pin.
proc arrival_extremes {pins clock transitions} {
    set count 0
    set earliest {}
    set latest {}
    foreach pin $pins {
        set window [arrival_window $pin $clock $transitions]
        if {![llength $window]} continue
        lassign $window early late
        incr count
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    list $count {*}$earliest {*}$latest
}

# ================================================================
# Clock insertion delay
# ================================================================

# Registers are the edge-triggered cells of each clock, macros aside.
# A clock gate samples its test enable on its own clock pin, nearer the
# root, so the gates that scan_en reaches are listed apart.
set gate_clock_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gate_clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
}

foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend pins $pin
    }
    foreach {kind sinks} [list registers $pins gates $gate_clock_pins] {
        lassign [arrival_extremes $sinks $clock r] count least least_pin greatest greatest_pin
        puts $out [format "clock %s %s %d least %s %s greatest %s %s" \
            $clock $kind $count $least $least_pin $greatest $greatest_pin]
    }
}

# ================================================================
# Scan control trees
# ================================================================

# Each control is measured from a virtual clock of its own at zero
# delay, which keeps its arrivals apart from those of the registers at a
# shared pin. scan_mode is freed from its case value for this alone.
create_clock -name scan_port -period 10000

# The clocks of each port's input delays, as read from the constraints
set port_clocks [dict create scan_en $clocks scan_mode {}]

proc set_port_clocks {port clocks} {
    set name [get_full_name $port]
    foreach clock [dict get $::port_clocks $name] {
        if {$clock ni $clocks} { unset_input_delay -clock $clock $port }
    }
    foreach clock $clocks {
        set_input_delay 0 -clock $clock -add_delay $port
    }
    dict set ::port_clocks $name $clocks
}

proc report_control {name port pin_filter} {
    set pins {}
    set others 0
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        if {[string match $pin_filter [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        } else {
            incr others
        }
    }
    set kinds {}
    foreach cell [get_cells -of_objects $pins] {
        dict incr kinds [get_property $cell ref_name]
    }
    set gates 0
    dict for {master count} $kinds {
        if {[string match ICG* $master]} { incr gates $count }
    }
    puts $::out [format "control %s pins %d gates %d other %d" $name [llength $pins] $gates $others]
    set_port_clocks $port scan_port
    lassign [arrival_extremes $pins scan_port rf] count earliest earliest_pin latest latest_pin
    puts $::out [format "arrival %s timed %d earliest %s %s latest %s %s" \
        $name $count $earliest $earliest_pin $latest $latest_pin]

    # With the delay on one clock only, the worst setup and hold checks
    # into that clock give the gap that each side of a change needs:
    # before the next edge (the period less the setup slack) and after
    # the last one (the hold slack, negated).
    foreach clock $::clocks {
        set_port_clocks $port $clock
        set period [get_property [get_clocks $clock] period]
        set setup [lindex [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max] 0]
        set hold  [lindex [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min] 0]
        if {$setup eq "" || $hold eq ""} {
            puts $::out [format "stop %s %s none" $name $clock]
            continue
        }
        puts $::out [format "stop %s %s before_next %.1f %s after_last %.1f %s" $name $clock \
            [expr {$period - [get_property $setup slack]}] [get_full_name [get_property $setup endpoint]] \
            [expr {-[get_property $hold slack]}] [get_full_name [get_property $hold endpoint]]]
    }
}

set scan_enable [get_ports scan_en]
report_control scan_en $scan_enable SE

# scan_mode reaches the synchronous resets behind the synchronizer
# bypass, so its pins are data and enable pins of every kind.
set scan_mode [get_ports scan_mode]
unset_case_analysis $scan_mode
report_control scan_mode $scan_mode *

close $out
