# ----------------------------------------------------------------
# check_model_budgets.tcl : port budgets on the block's timing model
# ----------------------------------------------------------------

# One corner a session: the SS model judges setup, the FF model hold.
# The block stands as one instance of its model in a top of its own, with
# the functional constraints on the top's ports.
set corner $::env(MODEL_CORNER)
set judged [expr {$corner eq "slow" ? "max" : "min"}]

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
    if {[llength $line] == 6 && [lindex $line 1] eq "registers"} {
        dict set means [lindex $line 0] [lindex $line 4]
    }
}
close $file
foreach clock {core_clk ring_clk} {
    if {![dict exists $means $clock] || ![string is double -strict [dict get $means $clock]]} {
        error "check_model_budgets: no mean arrival of $clock in $::env(MODEL_CLOCKS)"
    }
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
# Neighbour clock placements
# ================================================================

# The chip's tree need not track the block's between corners. A
# placement moves every neighbour's clock off the block's mean by the
# tracking allowance, a share of that mean at this corner.
set tracking   [expr {[info exists ::env(MODEL_TRACKING)] ? $::env(MODEL_TRACKING) : 0}]
set placements [expr {[info exists ::env(MODEL_PLACEMENTS)] ? $::env(MODEL_PLACEMENTS) : "balanced"}]
set directions {early -1 balanced 0 late 1}
foreach placement $placements {
    if {![dict exists $directions $placement]} { error "check_model_budgets: unknown placement $placement" }
}
set offsets {}
foreach clock {core_clk ring_clk} {
    dict set offsets $clock [expr {$tracking / 100.0 * [dict get $means $clock]}]
}

proc place_neighbours {placement} {
    foreach clock {core_clk ring_clk} {
        set arrival [expr {[dict get $::means $clock] + [dict get $::directions $placement] * [dict get $::offsets $clock]}]
        set_clock_latency -source $arrival [get_clocks ${clock}_edge]
    }
}

# ================================================================
# Ports
# ================================================================

# Clocks and the scan controls have no budget, and the constraints free
# the resets from hold.
set skip [get_ports {core_clk ring_clk scan_en scan_mode}]
set hold_skip [get_ports {core_rst_n ring_rst_n}]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $skip $port] < 0} { lappend ports $port }
}

# The neighbour's clock and the budget of a port, read from its path
# report in the balanced placement. Output delays print negated, and the
# resets have a bound but no neighbour.
proc port_budget {port side delay} {
    with_output_to_variable text [list report_checks $side $port -path_delay $delay -digits 3]
    set clock -
    set budget -
    if {[regexp {port clocked by ([^ )]+)\)} $text -> clock]
            && [regexp {(-?[0-9.]+) +[-0-9.]+ +[v^]? *(input|output) external delay} $text -> value kind]} {
        set budget [expr {$kind eq "output" ? 0.0 - $value : $value}]
    }
    list $clock $budget
}

set failed 0
set untimed 0
set checked 0
set out [open $::env(MODEL_REPORT) w]
puts $out [format "%-24s %-6s %10s  %s" port check "slack (ps)" path]
if {[info exists ::env(MODEL_TABLE)]} {
    set table [open $::env(MODEL_TABLE) w]
    puts $table "corner $corner"
    puts $table "tracking $tracking"
    foreach clock {core_clk ring_clk} {
        puts $table [format "offset %s %.3f" $clock [dict get $offsets $clock]]
    }
    puts $table [format "%-24s %-6s %-9s %-5s %10s %10s %s" port side placement check slack budget clock]
}

# The balanced placement comes first and alone judges the budgets. The
# other check at this corner and the other placements are only listed.
set order [concat balanced [lsearch -all -inline -not -exact $placements balanced]]
foreach placement $order {
    place_neighbours $placement
    foreach delay [list $judged [expr {$judged eq "max" ? "min" : "max"}]] {
        if {$delay ne $judged && ![info exists table]} continue
        foreach port $ports {
            if {$delay eq "min" && [lsearch -exact $hold_skip $port] >= 0} continue
            set name [get_full_name $port]
            set input [expr {[get_property $port direction] eq "input"}]
            set side  [expr {$input ? "-from" : "-to"}]
            set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
            set slack ""
            if {[llength $paths]} {
                set path  [lindex $paths 0]
                set slack [get_property $path slack]
            }

            if {$placement eq "balanced" && $delay eq $judged} {
                if {$slack eq ""} {
                    puts $out [format "%-24s %-6s %10s  no timed path" $name $delay ""]
                    incr failed
                    continue
                }
                set start [get_full_name [get_property $path startpoint]]
                set end   [get_full_name [get_property $path endpoint]]
                puts $out [format "%-24s %-6s %10.1f  %s to %s" $name $delay $slack $start $end]
                incr checked
                if {$slack < 0} { incr failed }
            } elseif {$slack eq ""} {
                incr untimed
            }

            if {[info exists table]} {
                if {$placement eq "balanced"} {
                    dict set budgets $name $delay [port_budget $port $side $delay]
                }
                lassign [dict get $budgets $name $delay] clock budget
                puts $table [format "%-24s %-6s %-9s %-5s %10s %10s %s" $name [expr {$input ? "input" : "output"}] \
                    $placement $delay [expr {$slack eq "" ? "-" : [format %.3f $slack]}] $budget $clock]
            }
        }
    }
}
close $out
if {[info exists table]} { close $table }

puts "model budgets at $corner: $checked ports timed, $failed failing or untimed"
if {[info exists table] && [llength $order] > 1} {
    puts [format "placements at %s: %s, core_clk %.1f ps and ring_clk %.1f ps off the mean, %d ports untimed" \
        $corner [join $order ", "] [dict get $offsets core_clk] [dict get $offsets ring_clk] $untimed]
} elseif {[info exists table]} {
    puts "placements at $corner: balanced, $untimed ports untimed"
}
if {$failed} { error "check_model_budgets: $failed ports miss their budget or are not timed" }
if {$untimed} { error "check_model_budgets: $untimed ports are not timed in some placement or check" }
