# ----------------------------------------------------------------
# settings.tcl : layout settings by stage
# ----------------------------------------------------------------
# Lengths in um.

# The block, or its eight-lane derivative bunburia_ftl8
set design_top      [expr {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne "" ? $::env(DESIGN_TOP) : "bunburia_ftl"}]
if {$design_top ni {bunburia_ftl bunburia_ftl8}} { error "settings: no settings for $design_top" }
set thread_count    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ================================================================
# Libraries
# ================================================================

set platform_dir    $::env(PLATFORM_DIR)
set vt_tags         {L SL}
set rvt_cells       {BUFx4_ASAP7_75t_R}
set macro_masters   {fakeram_256x64 fakeram7_256x32}
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICGx*DC_*}

# ================================================================
# Floorplan
# ================================================================

set core_utilization 0.62

# Outlines fixed at RTL freeze from the synthesized cells and 7,022.4 um2
# of macros at 62 percent and 2:3. The block (LANES = 2, 10,838.4 um2 of
# cells) has a core of 138.62 x 208.44 um, the derivative (LANES = 8,
# 13,406.2 um2) one of 148.23 x 221.40 um.
if {$design_top eq "bunburia_ftl"} {
    set frozen_sites 2567
    set frozen_rows  772
} else {
    set frozen_sites 2745
    set frozen_rows  820
}
set core_aspect      1.5
set core_margin      1.08
set site_name        asap7sc7p5t

# Macro rows: reference banks at the west corner, then two facing pairs
# of history macros. Each half is the mirror of the other.
set reference_west   4.0
set reference_gap    3.0
set history_gap      2.0
set history_channel  8.0
set macro_halo       1.0

# Unit, cell and bank of each macro, read from its hierarchical name.
set history_pattern      {g_cell\[(\d+)\]\.g_antenna\[(\d+)\]}
set reference_pattern    {g_reference\[(\d+)\].*g_bank\[(\d+)\]}
set synchronizer_pattern {_(sync|reset)\.stage\[\d+\]}
# Clock gates placed by the RTL rather than inferred by synthesis.
set rtl_gate_pattern     {\.u_cell$}

# Pin edges by prefix; the pilot pins keep clear of the macro rows.
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_spacing_tracks   2

# Reserved M7 tracks: every third one from the core's west edge.
set reserved_layer   M7
set reserved_every   3

# ================================================================
# Power grid
# ================================================================

set rail_width       0.018
set m5_width         0.12
set m5_pitch         4.32
set m6_width         0.288
set m6_pitch         4.32

# The thin M7 straps carry the current between M8 and M6, so they come
# every 12 tracks under M8 straps 5.4 um apart. At 30 tracks and 21.6 um
# the drop was 6% at SS.
set m7_pitch_tracks  12
set top_strap_width  1.6
set top_strap_space  1.0
set m8_pitch         5.4
set m9_pitch         10.8
set tap_distance     25

# SS supply, and the SRAM powers in W that the drop limit is set with
set supply_voltage   0.63
set macro_power      {fakeram_256x64 2.0e-3 fakeram7_256x32 1.2e-3}

# ================================================================
# Placement
# ================================================================

set place_density    0.68
set max_utilization  0.80
set max_fanout       24
set scan_chain_count 20
set ring_chain       19
set flop_pattern     {^(DFF|SDF|DHL|DLL)}

# ================================================================
# Memory test placement
# ================================================================

# Controller region: its centre in um from the core's west edge, on the
# centre line just east of the lanes (the block's two lanes reach about
# 78 um, the derivative's eight about 90 um), and its side. A collar's
# region runs along its macro's pin edge into the channel (width), up the
# macro (depth) and out of the row (reach), all in um.
set mbist_controller_x    [expr {$design_top eq "bunburia_ftl" ? 74.0 : 96.0}]
set mbist_controller_size 20.0
set mbist_collar_width    5.0
set mbist_collar_depth    20.0
set mbist_collar_reach    14.0

# ================================================================
# Spare cells
# ================================================================

# A cluster serves one metal fix: a changed compare of two bits (XOR2
# into the NAND2 and NOR2 of its tree), an extra enable term (AOI22,
# OAI22), a sticky error bit and its capture stage (two scan flops,
# with NAND2 and INV for the hold), a gated register group (the clock
# gate) and a BUF for a long wire.
# Every input is tied low by the cluster's tie.
set spare_cells      {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                      INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
                      XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                      SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L}
set spare_tie        TIELOx1_ASAP7_75t_L
set spare_pattern    {^spare_(\d+)_}

# Rows of a cluster, preferred first; grid pitch and reach in um, and
# the share of the standard-cell area
set spare_rows       {3 2 4}
set spare_pitch      17.5
set spare_reach      20.0
set spare_share      {0.01 0.02}

# Units that get a cluster of their own where their cells were placed
set spare_units      {u_front_input.u_symbol_control
                      u_loop_engine.g_cell[0].u_loop_filter
                      u_loop_engine.g_cell[1].u_loop_filter
                      u_ring_node}

# Revision field: a TIEHI and TIELO pair per bit of the ID register
set revision_ties    1
set revision_bits    16
set revision_name    {u_ring_node.u_revision.g_bit[%d].u_%s}

# ================================================================
# Clock tree
# ================================================================

# Slews in ps at SS; the clock pins must stay under 60 ps at TT.
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew     50
# The skew limit lies above the 18 to 27 ps that the balanced tree
# reaches by itself and below the 33.9 ps that a port register may lie
# from the mean. At 25 ps the tree builder rebuilt the ungated leaves at
# about half their fill in 7 of 12 placements tried, for up to 175 more
# buffers and 2.4 mW of clock power.
set clock_max_skew     30
set clock_cluster_size 24

# The SRAM clock gate drives the macro's 25 fF pin alone: ICGx5 gives
# about 65 ps of slew there at SS, ICGx1 about 140. Its tap is the best
# of the nearest tree nets within reach, in um, aimed sram_gate_lead ps
# ahead of the registers, with a late miss weighted sram_gate_late_weight
# times: routing added up to 6.8 ps to a macro's clock after this stage.
# A macro clocked more than sram_gate_fit ps before its registers gets a
# buffer, and one clocked that much after them the gate's SLVT twin.
set sram_clock_gate       ICGx5_ASAP7_75t_L
set sram_fast_gate        ICGx5_ASAP7_75t_SL
set sram_gate_reach       60
set sram_gate_tries       30
set sram_gate_fit         4.0
set sram_gate_lead        3.0
set sram_gate_late_weight 3.0

# ================================================================
# Routing
# ================================================================

set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.15}

# ================================================================
# Finish
# ================================================================

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ================================================================
# Timing
# ================================================================

set setup_margin     5
set hold_margin      8
