# ----------------------------------------------------------------
# check_model_budgets.tcl : port budgets on the block's timing model
# ----------------------------------------------------------------

# One corner a session: the SS model for setup, the FF model for hold.
# The block stands as one instance of its model in a top of its own, with
# the functional constraints on the top's ports.
set corner $::env(MODEL_CORNER)
set delay  [expr {$corner eq "slow" ? "max" : "min"}]

read_liberty $::env(MODEL_DRIVER)
read_liberty $::env(MODEL_LIBERTY)
read_verilog $::env(MODEL_WRAPPER)
link_design budget_top

# The budgets count from the mean clock arrival at the block's registers,
# which the model holds inside its arcs. Each neighbour is clocked by a
# virtual clock that arrives at that mean, and at_mean_arrival hands it
# to the constraints in place of the block's own clock.
set means {}
set file [open $::env(MODEL_CLOCKS)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} { dict set means [lindex $line 0] [lindex $line 1] }
}
close $file
foreach clock {core_clk ring_clk} {
    if {![dict exists $means $clock]} { error "check_model_budgets: no mean arrival of $clock" }
}

proc at_mean_arrival {clock} {
    set edge ${clock}_edge
    if {[llength [get_clocks -quiet $edge]] == 0} {
        create_clock -name $edge -period [get_property [get_clocks $clock] period]
        set_clock_latency -source [dict get $::means $clock] [get_clocks $edge]
    }
    return [list -clock $edge]
}

proc budget_data_inputs {} {
    set clocks [get_ports {core_clk ring_clk}]
    set found {}
    foreach port [all_inputs] {
        if {[lsearch -exact $clocks $port] < 0} { lappend found $port }
    }
    return $found
}

# Read twice, so that the clock settings of the constraints reach the
# neighbours' clocks made during the first reading. The block's clocks
# reach its model's clock pins as at the top, and the model holds the
# insertion delay in its arcs.
source $::env(MODEL_SDC)
source $::env(MODEL_SDC)
set_propagated_clock [get_clocks {core_clk ring_clk}]

# ================================================================
# Ports
# ================================================================

# Clocks and the scan controls have no budget, and the constraints free
# the resets from hold.
set skip [get_ports {core_clk ring_clk scan_en scan_mode}]
if {$delay eq "min"} { lappend skip {*}[get_ports {core_rst_n ring_rst_n}] }
set failed 0
set checked 0
set out [open $::env(MODEL_REPORT) w]
puts $out [format "%-24s %-6s %10s  %s" port check "slack (ps)" path]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $skip $port] >= 0} continue
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $out [format "%-24s %-6s %10s  no timed path" $name $delay ""]
        incr failed
        continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out [format "%-24s %-6s %10.1f  %s to %s" $name $delay $slack $start $end]
    incr checked
    if {$slack < 0} { incr failed }
}
close $out
puts "model budgets at $corner: $checked ports timed, $failed failing or untimed"
if {$failed} { error "check_model_budgets: $failed ports miss their budget or are not timed" }
