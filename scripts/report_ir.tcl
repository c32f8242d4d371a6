# ----------------------------------------------------------------
# report_ir.tcl : static IR drop estimate at SS
# ----------------------------------------------------------------

# Power from the timer's default activity, with the SRAMs at their
# specified figures; the grid is fed over the whole of its M9 pins, as
# the block's parent will feed it.
proc report_ir_drop {file supply_voltage macro_power} {
    # The platform gives M8 and M9 no resistance, which stops the solver.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
        }
    }

    set out [open $file w]
    puts $out [format "%-6s %10s %8s" net worst_mv percent]
    foreach net {VDD VSS} {
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] -corner slow
        set voltages [file rootname $file]_$net.csv
        file delete $voltages
        analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $voltages

        # The worst pin is the lowest on VDD and the highest on VSS.
        set worst 0.0
        set csv [open $voltages]
        gets $csv
        while {[gets $csv line] >= 0} {
            set voltage [lindex [split $line ,] end]
            set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
            set worst [expr {max($worst, $drop)}]
        }
        close $csv
        puts $out [format "%-6s %10.2f %8.2f" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_voltage}]]
    }
    close $out
}
