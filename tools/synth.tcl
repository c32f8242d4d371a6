# ----------------------------------------------------------------
# synth.tcl : gatesyn synthesis of bunburia_ftl at SS
# ----------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR RTL_LIST THREADS [TOP]
# TOP is bunburia_ftl, or the eight-lane derivative bunburia_ftl8.

lassign $argv out_dir rtl_list threads top
if {$top eq ""} { set top bunburia_ftl }
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

# ================================================================
# Libraries
# ================================================================

# LVT first, so that it sets the units and is preferred on a tie.
set cell_libs {}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $nldm/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$cell_libs

# RVT is read only for the ports' driving cell of the SDC; every RVT cell
# stays barred.
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/fakeram_256x64.lef \
         $platform/lef/fakeram7_256x32.lef

# ================================================================
# Cell choice
# ================================================================

# DFFHQx4 has no scan twin, and the weak x1p/xp cells are barred by the kit.
# Scan flops are swapped in after the floorplan. The full and half adder
# cells are barred because their sum outputs are slow at SS: with them the
# placed design missed by 29 ps, without them it met by 14 ps for 6% more area.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*
              ICGx*DC_* *_ASAP7_75t_R FAx1_* HAxp5_*}

# SLVT only where LVT misses: each SLVT cell is priced at 1.8 times its area.
set_layout_estimate -figures {leak_price 0.8}

# ================================================================
# Registers and gating
# ================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8
set_flatten_separator .
set_thread_count $threads

# The units under the top stay modules, so that cells keep their unit's
# path and equivalence can be proved unit by unit. The reset
# synchronizers stay whole too: merged into the logic behind them, their
# scan bypass put the raw reset pin on gates that case analysis cannot
# clear, and the reset crossing check then failed.
set_keep_hierarchy -in_place front_input front_correlator loop_engine ring_node core_registers reference_store \
    mbist_controller reset_synchronizer

# ================================================================
# Design
# ================================================================

set sources {}
foreach line [split [string trim [read [open $rtl_list]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}

# Packages first
set sources [concat [lsearch -all -inline -glob $sources *_pkg.sv] [lsearch -all -inline -not -glob $sources *_pkg.sv]]

# LANES from the environment serves the lane-count measurements only; a
# build takes the RTL's default.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    read_rtl -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff [file join [pwd] constraints/func.sdc]

# ================================================================
# Revision ties
# ================================================================

# Each ID bit keeps both of its ties and its own net into the read mux,
# so that a metal revision can move the bit. Without dont_touch the
# unused tie of each pair goes as unread, and the used one may be
# folded into the mux as a constant. dont_touch on the nets keeps them
# although they are constant, and the mux reads them as signals.
set revision_cells [get_cells u_ring_node/u_revision.g_bit*.u_*]
set revision_nets  [get_nets u_ring_node/revision*]
if {[llength $revision_cells] != 32 || [llength $revision_nets] != 16} {
    error "revision ties: [llength $revision_cells] cells and [llength $revision_nets] nets found, 32 and 16 expected"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

synthesize -effort medium -stages $out_dir/stages

# ================================================================
# Results
# ================================================================

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/worst_paths.txt
write_netlist -flat -paths $out_dir/$top.v

# ================================================================
# Cells per top-level instance
# ================================================================

# The flat netlist keeps each cell's path, so the first level names its
# unit. Ring and reset glue outside the three datapath units is split
# into ring and control by name.
set groups {u_front_input u_front_correlator u_loop_engine ring control}
foreach group $groups { dict set count $group 0; dict set slvt $group 0; dict set flops $group 0 }
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {$master in {module input output wire assign}} continue
    set unit [lindex [split $name ./] 0]
    if {$unit ni $groups} { set unit [expr {[string match -nocase *ring* $unit] ? "ring" : "control"}] }
    dict incr count $unit
    if {[string match *_ASAP7_75t_SL $master]} { dict incr slvt $unit }
    if {[regexp {^(DFF|SDF)} $master]} { dict incr flops $unit }
}
close $netlist

set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-20s %8s %8s %8s" instance cells flops slvt]
set total 0
set total_slvt 0
foreach group $groups {
    puts $report [format "%-20s %8d %8d %8d" $group [dict get $count $group] [dict get $flops $group] [dict get $slvt $group]]
    incr total [dict get $count $group]
    incr total_slvt [dict get $slvt $group]
}
puts $report [format "%-20s %8d %8s %8d (%.1f%% SLVT)" total $total "" $total_slvt [expr {100.0 * $total_slvt / max($total, 1)}]]
close $report
