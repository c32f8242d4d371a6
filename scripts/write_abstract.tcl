# ----------------------------------------------------------------
# write_abstract.tcl : abstract LEF and functional SDC of the block
# ----------------------------------------------------------------

source [file join [file dirname [info script]] view_load.tcl]

set lef_file $::env(VIEW_LEF)
write_abstract_lef $lef_file

# ================================================================
# Reserved tracks
# ================================================================

# The abstract merges all M7 metal into one blockage over the die, which
# would close the reserved tracks to the buses crossing above. The M7
# blockage is redrawn as strips over the block's own tracks, each kept
# one spacing away from the reserved ones.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[$block getTech] findLayer $reserved_layer]
set spacing [expr {[$layer getPitch] - [$layer getWidth]}]

set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
if {[llength $reserved] == 0} {
    puts "ERROR: no reserved $reserved_layer tracks in the database"
    exit 1
}

set strips {}
set left [$die xMin]
foreach track [lsort -integer -index 0 $reserved] {
    lassign $track low high
    if {$low - $spacing > $left} {
        lappend strips [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $unit}] \
            [expr {double([$die yMin]) / $unit}] [expr {double($low - $spacing) / $unit}] \
            [expr {double([$die yMax]) / $unit}]]
    }
    set left [expr {$high + $spacing}]
}
if {$left < [$die xMax]} {
    lappend strips [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $unit}] \
        [expr {double([$die yMin]) / $unit}] [expr {double([$die xMax]) / $unit}] \
        [expr {double([$die yMax]) / $unit}]]
}

set input [open $lef_file]
set lines [split [read $input] \n]
close $input
set output {}
set inside_obstruction 0
set replacing 0
set replaced 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set inside_obstruction 1 }
    if {$inside_obstruction && [string match "LAYER *" $words]} {
        set replacing [expr {[lindex $words 1] eq $reserved_layer}]
        lappend output $line
        if {$replacing} {
            lappend output {*}$strips
            incr replaced
        }
        continue
    }
    if {$inside_obstruction && $words eq "END"} {
        set inside_obstruction 0
        set replacing 0
    }
    if {$replacing && [string match "RECT *" $words]} continue
    lappend output $line
}
if {$replaced != 1} {
    puts "ERROR: found $replaced $reserved_layer blockages in $lef_file, one expected"
    exit 1
}
set result [open $lef_file w]
puts -nonewline $result [join $output \n]
close $result
puts "$reserved_layer: [llength $reserved] reserved tracks, [llength $strips] blockage strips"

# ================================================================
# Constraints
# ================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC_OUT)
