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
# Mean register clock arrival
# ================================================================

# The port budgets count from the mean clock arrival at the registers,
# which the timing model folds into its arcs. The budget check of the
# models needs it at this corner.
source [file join [file dirname [info script]] report_clocks.tcl]
set out [open $::env(VIEW_CLOCKS) w]
foreach clock {core_clk ring_clk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set latency [clock_latency $pin $clock $corner]
        if {$latency ne ""} { lappend latencies $latency }
    }
    lassign [latency_figures $latencies] count low mean high
    if {$count == 0} { error "write_timing_view: no register of $clock has a clock arrival" }
    puts $out [format "%s %.3f %d" $clock $mean $count]
}
close $out
