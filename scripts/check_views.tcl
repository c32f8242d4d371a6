# ----------------------------------------------------------------
# check_views.tcl : read the block's LEF and Liberty back
# ----------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ================================================================
# Abstract
# ================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $design_top]
set lef_pins {}
if {$master eq "NULL"} {
    fail "$::env(VIEW_LEF) has no macro $design_top"
} else {
    if {[$master getType] ne "BLOCK"} { fail "$design_top is [$master getType], not BLOCK" }
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} continue
        lappend lef_pins [$terminal getName]
    }
    puts [format "%-24s %d signal pins, %.2f x %.2f um" lef [llength $lef_pins] \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# ================================================================
# Timing models
# ================================================================

foreach {corner liberty} [list slow $::env(VIEW_LIBERTY_SS) fast $::env(VIEW_LIBERTY_FF)] {
    read_liberty $liberty
    set library [file rootname [file tail $liberty]]
    set cell [get_lib_cells -quiet $library/$design_top]
    if {[llength $cell] == 0} {
        fail "$liberty has no cell $library/$design_top"
        continue
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet $library/$design_top/*] {
        lappend liberty_pins [get_property $pin name]
    }
    puts [format "%-24s %d pins" $library [llength $liberty_pins]]
    if {[lsort $liberty_pins] ne [lsort $lef_pins]} {
        fail "pins of $library differ from the LEF's"
    }
}

if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: LEF and both Liberty models read back"
