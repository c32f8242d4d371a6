# ----------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ================================================================
# Clocks
# ================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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
# Test mode
# ================================================================

# scan_mode bypasses the reset synchronizers for the whole test and
# changes only while both clocks are stopped, so it stays at 1 here.
# scan_en is timed below.
set_case_analysis 1 [get_ports scan_mode]

# ================================================================
# Port environment
# ================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ================================================================
# Scan chains
# ================================================================

# The tester drives scan_in and strobes scan_out once per 10 ns shift
# cycle. A budget of 2 ns each way (a fifth of the period) leaves the
# chain ends 8 ns for their wires to the south edge, and 0 ps of hold
# keeps the first and last flops of a chain hold-safe against the pins.
# chains 0 to 18 shift in core_clk, chain 19 in ring_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set ring_scan_in  [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]

set_input_delay  {*}$core_edge -max 2000 $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$ring_edge -max 2000 $ring_scan_in
set_input_delay  {*}$ring_edge -min 0    $ring_scan_in
set_output_delay {*}$ring_edge -max 2000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0    $ring_scan_out

# ================================================================
# Scan enable
# ================================================================

# scan_en takes the budget of scan_in against each clock, since it
# reaches scan flops and clock gates of both. Each clock's own flops and
# gates get setup and hold from its delay. The paths into the other
# clock fall under the crossing bound below (10 ns, no hold).
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max 2000 $scan_enable
set_input_delay {*}$core_edge -min 0    $scan_enable
set_input_delay {*}$ring_edge -max 2000 -add_delay $scan_enable
set_input_delay {*}$ring_edge -min 0    -add_delay $scan_enable

# ================================================================
# Functional ports
# ================================================================

# Held or ignored by the tester during shift, but the port flops still
# launch and capture on every shift clock.
set core_inputs  [get_ports {pilot_tdata[*] pilot_tvalid pilot_tlast pilot_tuser[*]}]
set core_outputs [get_ports {pilot_tready fe_* eq_*}]

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs
set_input_delay  {*}$ring_edge -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# ================================================================
# Clock domain crossings
# ================================================================

# No chain crosses a domain, and the functional crossings only matter in
# the functional mode. One shift period bounds them without cutting them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ================================================================
# Resets
# ================================================================

# The tester holds both resets high for the whole shift. scan_mode routes
# them around the synchronizers, so they are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A held reset never changes during shift, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
