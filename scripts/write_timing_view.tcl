# ----------------------------------------------------------------
# write_timing_view.tcl : parasitics and timing model of one corner
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

# The SDC copy has no set_driving_cell: the model would otherwise count
# the port driver into every arc, and the top adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $view_corners 0]
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) -cell_name $design_top \
    $::env(VIEW_LIBERTY)

# ================================================================
# Clock insertion delays
# ================================================================

# The port budgets count from the mean clock arrival at the registers,
# which the timing model folds into its arcs. The budget check reads
# that mean, and the insertion delay table takes every row.
source [file join [file dirname [info script]] report_clocks.tcl]

set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        lappend macro_clock_pins [get_pins -of_objects $cell -filter "name == clk"]
    }
}
if {[llength $macro_clock_pins] == 0} { error "write_timing_view: no SRAM macro found" }

set out [open $::env(VIEW_CLOCKS) w]
puts $out "corner $corner"
puts $out [format "%-9s %-10s %6s %9s %9s %9s" clock sinks count least mean greatest]
foreach clock {core_clk ring_clk} {
    set sinks [dict create \
        registers [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] \
        macros    $macro_clock_pins]
    dict for {kind pins} $sinks {
        set latencies {}
        foreach pin $pins {
            set latency [clock_latency $pin $clock $corner]
            if {$latency ne ""} { lappend latencies $latency }
        }
        lassign [latency_figures $latencies] count low mean high
        if {$kind eq "registers" && $count == 0} {
            error "write_timing_view: no register of $clock has a clock arrival"
        }

        # A clock that reaches no macro gets dashes rather than zeros.
        if {$count} {
            puts $out [format "%-9s %-10s %6d %9.3f %9.3f %9.3f" $clock $kind $count $low $mean $high]
        } else {
            puts $out [format "%-9s %-10s %6d %9s %9s %9s" $clock $kind 0 - - -]
        }
    }
}
close $out
