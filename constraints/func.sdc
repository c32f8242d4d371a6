# ----------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ================================================================
# Clocks
# ================================================================

create_clock -name core_clk -period 678.168 [get_ports core_clk]
create_clock -name ring_clk -period 5000    [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models have a typical view only, so their own delays get 10%
# each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ================================================================
# Scan pins
# ================================================================

# Scan is idle in this mode. The flow leaves these pins free (and times
# them itself) so that the shift paths get their hold repaired.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ================================================================
# Port environment
# ================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ================================================================
# core_clk interfaces
# ================================================================

set core_edge [at_mean_arrival core_clk]

# pilot stream
set pilot_inputs [get_ports {pilot_tdata[*] pilot_tvalid pilot_tlast pilot_tuser[*]}]
set_input_delay  {*}$core_edge -max 270 $pilot_inputs
set_input_delay  {*}$core_edge -min 0   $pilot_inputs
set_output_delay {*}$core_edge -max 270 [get_ports pilot_tready]
set_output_delay {*}$core_edge -min 0   [get_ports pilot_tready]

# front-end words
set_output_delay {*}$core_edge -max 370 [get_ports fe_*]
set_output_delay {*}$core_edge -min 0   [get_ports fe_*]

# equalizer status
set_output_delay {*}$core_edge -max 305 [get_ports eq_*]
set_output_delay {*}$core_edge -min 0   [get_ports eq_*]

# ================================================================
# ring_clk interfaces
# ================================================================

set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 2500 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# ================================================================
# Scan ports
# ================================================================

# The chains carry data only while scan_en is 1, but their pins keep a
# budget in this mode too. Chains 0 to 18 shift in core_clk and take the
# pilot stream's budget, chain 19 shifts in ring_clk and takes the ring's.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set ring_scan_in  [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]

set_input_delay  {*}$core_edge -max 270  $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 270  $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$ring_edge -max 2500 $ring_scan_in
set_input_delay  {*}$ring_edge -min 0    $ring_scan_in
set_output_delay {*}$ring_edge -max 2500 $ring_scan_out
set_output_delay {*}$ring_edge -min 0    $ring_scan_out

# ================================================================
# Clock domain crossings
# ================================================================

# Every crossing is a synchronizer, a Gray-coded FIFO pointer or data held
# stable behind a handshake. One core_clk period (678.168 ps) keeps the
# bits of a crossing word within one cycle of the faster clock.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ================================================================
# Asynchronous resets
# ================================================================

# Both edges of each reset are synchronized in both domains. The same
# one-period bound as the crossings keeps the raw reset's skew between
# the synchronizers below one core_clk cycle.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A reset arrives at any time relative to either clock, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
