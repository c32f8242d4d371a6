# ----------------------------------------------------------------
# route.tcl : global route, repair and detailed route
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

read_db $pnr_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ================================================================
# Global route
# ================================================================

# The reserved M7 tracks are obstructions from the floorplan, so the
# router already counts M7 at two thirds of its tracks.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the stage here, before detailed routing, and leaves
# its places in the congestion report.
file delete $pnr_dir/congestion.rpt
global_route -congestion_report_file $pnr_dir/congestion.rpt
set overflow 0
if {[file exists $pnr_dir/congestion.rpt]} {
    set report [open $pnr_dir/congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr overflow }
    }
    close $report
}

# ================================================================
# Repair on global routes
# ================================================================

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold  -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]

# Repairs moved and added cells: legalize them and route their nets again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "global route %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_design_area
write_db $pnr_dir/global_route.odb

# ================================================================
# Detailed route
# ================================================================

set_thread_count $thread_count
detailed_route \
    -output_drc $pnr_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

write_db  $pnr_dir/route.odb
write_def $pnr_dir/route.def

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

set violations 0
if {[file exists $pnr_dir/route_drc.rpt]} {
    set report [open $pnr_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $report
}

# The database and DEF are written first: extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/route.spef
read_spef  $pnr_dir/route.spef

set summary [open $pnr_dir/route_summary.txt w]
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
