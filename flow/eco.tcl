# ----------------------------------------------------------------
# eco.tcl : timing repair and incremental route after routing
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

# A second round after a functional ECO starts from the first round's
# database, and writes its own.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]

read_db $pnr_dir/${eco_input}.odb
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ================================================================
# Figures
# ================================================================

# Setup at SS, hold at FF and the limit misses, printed and returned.
# Endpoints are counted below zero and below the flow's margin.
proc report_violations {stage} {
    global setup_margin hold_margin
    set figures [dict create]
    foreach {check corner name margin} [list max slow setup/SS $setup_margin min fast hold/FF $hold_margin] {
        set ends [find_timing_paths -path_delay $check -corner $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set near [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1]
        dict set figures $name/slack  [format %.1f [worst_slack -$check -corner $corner]]
        dict set figures $name/tns    [format %.1f [total_negative_slack -$check -corner $corner]]
        dict set figures $name/count  [llength $ends]
        dict set figures $name/margin [llength $near]
    }
    dict set figures max_slew        [sta::max_slew_violation_count]
    dict set figures max_capacitance [sta::max_capacitance_violation_count]
    dict set figures max_fanout      [sta::max_fanout_violation_count]
    dict for {name value} $figures {
        puts [format "eco %-6s %-18s %10s" $stage $name $value]
    }
    return $figures
}

# Routing figures and every slack, in the route stage's format
proc write_summary {file overflow unrouted violations} {
    set summary [open $file w]
    puts $summary [format "%-18s %d" overflow $overflow]
    puts $summary [format "%-18s %d" unrouted $unrouted]
    puts $summary [format "%-18s %d" router_violations $violations]
    foreach {corner name} {slow SS fast FF} {
        puts $summary [format "%-18s %.1f" setup/func/$name [worst_slack -max -corner $corner]]
        puts $summary [format "%-18s %.1f" hold/func/$name  [worst_slack -min -corner $corner]]
    }
    puts $summary [format "%-18s %.1f" setup_tns [total_negative_slack -max]]
    puts $summary [format "%-18s %.1f" hold_tns  [total_negative_slack -min]]
    close $summary
}

proc write_report {file before after {note ""}} {
    set report [open $file w]
    puts $report [format "%-18s %10s %10s" figure before after]
    dict for {name value} $before {
        puts $report [format "%-18s %10s %10s" $name $value [dict get $after $name]]
    }
    if {$note ne ""} { puts $report $note }
    close $report
}

# ================================================================
# Violations before
# ================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${eco_output}.spef
foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/${eco_output}.spef
}

# The port budgets count from the register nearest the mean clock
# arrival, which the SDC picks as it is read, so it is read only once
# the extracted parasitics are in. Read before them, it took a register
# 9 ps late on a tree with 25 ps of skew, and a scan_in hold that
# sign-off found 0.3 ps short was passed here with 9 ps to spare.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set before [report_violations before]

# Figures of the route stage
set routed [dict create]
set file [open $pnr_dir/${eco_input}_summary.txt]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { dict set routed {*}$line }
}
close $file

# ================================================================
# Clean database
# ================================================================

# The routed database is judged against the flow's margins, which cover
# the difference between this extraction and sign-off's. A clean one is
# handed on as it is, since extraction has already dropped the router's
# patches from the one in memory.
set clean [expr {[dict get $before setup/SS/margin] == 0 && [dict get $before hold/FF/margin] == 0
    && [dict get $before max_slew] == 0 && [dict get $before max_capacitance] == 0
    && [dict get $before max_fanout] == 0
    && [dict get $routed unrouted] == 0 && [dict get $routed router_violations] == 0}]
if {$clean} {
    set note "routed database is clean; no change"
    puts "eco: $note"
    file copy -force $pnr_dir/${eco_input}.odb $pnr_dir/${eco_output}.odb
    file copy -force $pnr_dir/${eco_input}.def $pnr_dir/${eco_output}.def
    write_summary $pnr_dir/${eco_output}_summary.txt [dict get $routed overflow] \
        [dict get $routed unrouted] [dict get $routed router_violations]
    write_report  $pnr_dir/${eco_output}_report.txt $before $before $note
    exit
}

# ================================================================
# Repair
# ================================================================

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Each signal net's pins, with the master, place and orientation of
# their cells
proc pin_places {block} {
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

set pins_before [pin_places $block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# On extracted wires the repair changes only a few cells at a time,
# which leaves the cones of a functional patch (ECO_KEEP_PLACES=1)
# far short, so there it times on the global routes instead.
if {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES)} {
    estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold  -hold_margin $hold_margin -hold_missed_only -max_utilization [expr {100 * $max_utilization}]

# After a functional ECO (ECO_KEEP_PLACES=1) the cells that the repair
# neither added nor resized stay where they are.
set locked {}
if {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES)} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed or moved lose their wires, so the router
# routes them anew rather than patching stale ones.
set changed 0
set destroyed 0
dict for {name pins} [pin_places $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
}
puts "eco: $changed nets changed, wires of $destroyed more destroyed here"

file delete $pnr_dir/${eco_output}_congestion.rpt
global_route -end_incremental -congestion_report_file $pnr_dir/${eco_output}_congestion.rpt
set overflow [dict get $routed overflow]
if {[file exists $pnr_dir/${eco_output}_congestion.rpt]} {
    set report [open $pnr_dir/${eco_output}_congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr overflow }
    }
    close $report
}

# ================================================================
# Detailed route
# ================================================================

set_thread_count $thread_count
set route_options [list \
    -output_drc $pnr_dir/${eco_output}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1]

# A pin without an access point (DRT-1231) can stop the route on nets
# that were not touched. Every signal wire is then destroyed, keeping
# the guides, and the route runs once more from the guides alone.
if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "eco: $message"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_options
}

# Written ahead of extraction, which drops the router's patches
write_db  $pnr_dir/${eco_output}.odb
write_def $pnr_dir/${eco_output}.def

# ================================================================
# Results
# ================================================================

# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 20} { puts "unrouted net [$net getName]" }
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco: $unrouted unrouted nets"
}

set violations 0
if {[file exists $pnr_dir/${eco_output}_drc.rpt]} {
    set report [open $pnr_dir/${eco_output}_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $report
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/${eco_output}.spef
foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/${eco_output}.spef
}
set after [report_violations after]

write_summary $pnr_dir/${eco_output}_summary.txt $overflow $unrouted $violations
write_report  $pnr_dir/${eco_output}_report.txt $before $after
report_design_area
