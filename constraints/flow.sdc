# ----------------------------------------------------------------
# flow.sdc : layout constraints, scan pins left free
# ----------------------------------------------------------------

# The layout is built against the functional clocks with scan_en and
# scan_mode free, so that the shift paths get hold repair as well.
set scan_pins_free 1
source [file join [file dirname [info script]] func.sdc]

# ================================================================
# Scan enables
# ================================================================

# scan_en and scan_mode change only while the clocks are stopped between
# shift and capture, so they get the reset's one-period bound and no hold
# check. A clocked budget on scan_en would time its 16,000-load tree
# against the early clock of every clock gate, in both domains.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
