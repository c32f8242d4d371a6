# ----------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair, legalization
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

read_db $pnr_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Global placement
# ================================================================

source [file join [file dirname [info script]] mbist_regions.tcl]
global_placement -timing_driven -density $place_density
write_db  $pnr_dir/global_place.odb
write_def $pnr_dir/global_place.def

# ================================================================
# Scan chains
# ================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ================================================================
# Spare cells and revision ties
# ================================================================

# After the stitch, so that no spare flop joins a chain
source [file join [file dirname [info script]] spares.tcl]

# ================================================================
# Repair and legalize
# ================================================================

# Every switching port gets a buffer at its pin. Inputs that meet logic
# before a register (the ring's in-place answer, the resets) need one,
# and so does a scan output whose last flop also feeds logic.
buffer_ports

# Repair must keep the port buffers. A setup move removed those of ring
# inputs that meet the in-place answer's logic, and rebuffered the port
# nets with inverters. The clock pins feed their trees' roots instead.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk ring_clk}} continue
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers held"

# scan_en and the resets reach every flop; the fanout limit gives them
# buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
check_placement

# The memory test regions have done their work. Later repairs add
# buffers that join no group, and the legalizer keeps those out of a
# region's box, so the regions go before the clock tree.
foreach group [$block getGroups] {
    if {[string match mbist_* [$group getName]]} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
    if {[string match mbist_* [$region getName]]} { odb::dbRegion_destroy $region }
}
if {[llength [$block getRegions]] != 0} { error "place: regions left after placement" }

# ================================================================
# Reports
# ================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

source [file join [file dirname [info script]] .. scripts report_paths.tcl]
report_worst_paths $pnr_dir/place_paths.rpt 20

write_db  $pnr_dir/place.odb
write_def $pnr_dir/place.def
