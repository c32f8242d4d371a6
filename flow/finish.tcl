# ----------------------------------------------------------------
# finish.tcl : fill cells and the final database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir $::env(PNR_DIR)

set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco"}]

read_db $pnr_dir/${finish_input}.odb

# ================================================================
# Fill
# ================================================================

# Fillers only: decap cells placed after routing can break spacing to
# the wires already there.
filler_placement $filler_cells
global_connect
check_placement

# ================================================================
# Final views
# ================================================================

write_db      $pnr_dir/6_final.odb
write_def     $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# ================================================================
# IR drop estimate
# ================================================================

# Cell power comes from the timer's default activity on the routed
# parasitics, so the figure is an estimate until the workload's activity
# is read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/${finish_input}.spef
}
report_power -corner slow > $pnr_dir/power.rpt

# SRAM clock arrival against the registers around each macro
source [file join [file dirname [info script]] .. scripts report_clocks.tcl]
source [file join [file dirname [info script]] .. scripts report_sram_clocks.tcl]
report_sram_clocks $pnr_dir/sram_clocks.rpt

source [file join [file dirname [info script]] .. scripts report_ir.tcl]
report_ir_drop $pnr_dir/ir.rpt $supply_voltage $macro_power
