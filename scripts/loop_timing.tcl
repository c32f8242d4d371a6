# ----------------------------------------------------------------
# loop_timing.tcl : setup and hold of each register loop
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ================================================================
# Loop paths
# ================================================================

proc path_cells {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        set full [get_full_name $pin]
        set cell [string range $full 0 end-[expr {[string length [get_property $pin lib_pin_name]] + 1}]]
        if {[lindex $cells end] ne $cell} { lappend cells $cell }
    }
    return $cells
}

proc worst_path {from to delay corner} {
    return [lindex [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner] 0]
}

set block [ord::get_db_block]
set loops [open $::env(LOOP_LIST)]
set buses [dict create]
while {[gets $loops line] >= 0} {
    lassign [split $line \t] bus name
    dict lappend buses $bus $name
}
close $loops

set paths [open $::env(LOOP_PATHS) w]
set missing 0
dict for {bus names} $buses {
    set clock_pins {}
    set data_pins {}
    set own_setup {}
    set own_hold {}
    foreach name $names {
        set clock_pin [get_pins "$name/CLK"]
        set data_pin  [get_pins "$name/D"]
        lappend clock_pins $clock_pin
        lappend data_pins $data_pin
        set setup [worst_path $clock_pin $data_pin max slow]
        set hold  [worst_path $clock_pin $data_pin min fast]
        if {$setup eq "" || $hold eq ""} {
            puts "no timed loop path through $name"
            incr missing
            continue
        }
        lappend own_setup [get_property $setup slack]
        lappend own_hold  [get_property $hold slack]
    }
    if {[llength $own_setup] != [llength $names]} continue

    # Worst path from any bit of the bus back to a bit of the same bus
    set setup [worst_path $clock_pins $data_pins max slow]
    set hold  [worst_path $clock_pins $data_pins min fast]
    set cells [path_cells $setup]
    set lvt 0
    set slvt 0
    set other 0
    set described {}
    foreach cell $cells {
        set master [[[$block findInst $cell] getMaster] getName]
        switch -glob -- $master {
            *_ASAP7_75t_L  { incr lvt }
            *_ASAP7_75t_SL { incr slvt }
            default        { incr other }
        }
        lappend described "$cell ($master)"
    }
    set start [get_full_name [get_property $setup startpoint]]
    set end   [get_full_name [get_property $setup endpoint]]
    puts $paths [join [concat [list $bus [llength $names] \
        [format %.1f [get_property $setup slack]] [llength $cells] $lvt $slvt $other \
        [format %.1f [get_property $hold slack]] \
        [format %.1f [tcl::mathfunc::min {*}$own_setup]] \
        [format %.1f [tcl::mathfunc::min {*}$own_hold]] $start $end] $described] \t]
}
close $paths

if {$missing} {
    puts "ERROR: $missing loop registers have no timed path back to themselves"
    exit 1
}
