# ----------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 block pins
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.0

# M7 straps are single tracks: VDD on the first and VSS on the second
# free track after each reserved one, so no strap or via lands on a
# reserved track. The M7 width table allows nothing between 0.032 and
# 0.16 um, and 0.16 um would cover a reserved track.
set m7       [[ord::get_db_tech] findLayer M7]
set m7_grid  [[ord::get_db_block] findTrackGrid $m7]
set m7_first {}
foreach x [$m7_grid getGridX] {
    if {$x >= [$core xMin]} { set m7_first $x; break }
}
set m7_pitch    [expr {double([lindex [$m7_grid getGridPatternX 0] 2]) / $dbu}]
set m7_width    [expr {double([$m7 getWidth]) / $dbu}]
# The offset places the strap's centre line.
set m7_offset   [expr {($m7_first - [$core xMin]) / double($dbu) + $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch [expr {$m7_pitch_tracks * $m7_pitch}] -offset $m7_offset -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_space \
    -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_space \
    -pitch $m9_pitch -offset 2.0

# Cut pitches keep the V6 spacing and the M8-M9 arrays legal in the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# Two rows of cuts fewer than the M8 strap holds, so that an M7 strap
# trimmed at the M8 strap's edge still encloses the last cut (V7.M7.EN.1
# at the top edge of the core).
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ================================================================
# Macro grids
# ================================================================

# The SRAM supply pins run along M4; M5 straps over each macro join them
# to the core M6 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch [expr {$m5_pitch / 2}] -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
