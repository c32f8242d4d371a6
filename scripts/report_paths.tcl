# ----------------------------------------------------------------
# report_paths.tcl : worst setup paths grouped by unit
# ----------------------------------------------------------------

# Unit of a pin: the first level of its flat name, or the port itself.
proc path_unit {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[get_property $pin is_port]} { return port }
    set first [lindex [split $name ./] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

# One line a stage: pin, cell, incremental and total arrival.
proc path_stages {path} {
    set stages {}
    set previous 0.0
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            lappend stages [list [string map {\\ {}} [get_full_name $pin]] $cell \
                [expr {$arrival - $previous}] $arrival]
        }
        set previous $arrival
    }
    return $stages
}

proc report_worst_paths {file count} {
    set out [open $file w]
    # The count holds for each path group, so the groups are merged here.
    set paths [find_timing_paths -path_delay max -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set keyed [lmap path $paths { list [get_property $path slack] $path }]
    set paths [lmap entry [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $entry 1 }]

    # ================================================================
    # Summary
    # ================================================================

    puts $out [format "%-4s %9s %6s %6s  %-20s %-20s" rank slack levels cells from to]
    set rank 0
    foreach path $paths {
        incr rank
        set stages [path_stages $path]
        set masters [lsort -unique [lmap stage $stages { lindex $stage 1 }]]
        puts $out [format "%-4d %9.1f %6d %6d  %-20s %-20s" $rank [get_property $path slack] \
            [expr {[llength $stages] - 1}] [llength $masters] \
            [path_unit [get_property $path startpoint]] [path_unit [get_property $path endpoint]]]
    }

    # Every failing endpoint, counted by the units at its two ends.
    set failing [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set pairs [dict create]
    foreach path $failing {
        set key [list [path_unit [get_property $path startpoint]] [path_unit [get_property $path endpoint]]]
        dict lappend pairs $key [get_property $path slack]
    }
    puts $out ""
    puts $out [format "%-20s %-20s %9s %9s %12s" from to endpoints worst tns]
    foreach key [lsort [dict keys $pairs]] {
        set slacks [dict get $pairs $key]
        set tns 0.0
        foreach slack $slacks { set tns [expr {$tns + $slack}] }
        puts $out [format "%-20s %-20s %9d %9.1f %12.1f" {*}$key [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks] $tns]
    }

    # ================================================================
    # Paths
    # ================================================================

    set rank 0
    foreach path $paths {
        incr rank
        puts $out ""
        puts $out [format "path %d  slack %.1f ps" $rank [get_property $path slack]]
        puts $out "  start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]"
        puts $out "  end   [string map {\\ {}} [get_full_name [get_property $path endpoint]]]"
        foreach stage [path_stages $path] {
            lassign $stage pin cell increment arrival
            puts $out [format "    %7.1f %7.1f  %-28s %s" $increment $arrival $cell $pin]
        }
    }
    close $out
}
