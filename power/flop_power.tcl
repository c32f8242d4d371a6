# ----------------------------------------------------------------
# flop_power.tcl : register power with and without data activity
# ----------------------------------------------------------------

set_thread_count 4

foreach lib $::env(POWER_LIBERTY) { read_liberty $lib }
foreach lef $::env(POWER_LEF) { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# The activity file of the sign-off run gives toggles per second to the
# setters below, which hand them on as densities per ns.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(POWER_ACTIVITY)

# Registers by their clock pin
set flops {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} { lappend flops $inst }
}
puts "flops [llength $flops]"

set full [dict create]
foreach inst $flops {
    dict set full [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# Stop every register pin but the clock. What remains of the internal
# power is the energy of the clock pin alone.
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        set_power_activity -pins $pin -density 0 -duty 0
    }
}

set table [open $::env(POWER_OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach inst $flops {
    set name [get_full_name $inst]
    lassign [dict get $full $name] internal switching leakage
    set clock_internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $internal $switching $leakage $clock_internal] \t]
}
close $table
puts "wrote $::env(POWER_OUTPUT)"
