# ----------------------------------------------------------------
# check_route.tcl : routed figures against the pending list
# ----------------------------------------------------------------
# tclsh check_route.tcl SUMMARY PENDING TOP [full|incremental]

lassign $argv summary_file pending_file top route_kind
if {$route_kind eq ""} { set route_kind full }
if {$route_kind ni {full incremental}} {
    puts "FAIL: unknown route kind $route_kind"
    exit 1
}
if {![file readable $summary_file]} {
    puts "FAIL: cannot read $summary_file"
    exit 1
}

# ================================================================
# Figures
# ================================================================

set figures [dict create]
set file [open $summary_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        puts "FAIL: unreadable line in $summary_file: $line"
        exit 1
    }
    dict set figures {*}$line
}
close $file

set required {overflow unrouted router_violations setup/func/SS hold/func/SS setup/func/FF hold/func/FF}
foreach name $required {
    if {![dict exists $figures $name]} {
        puts "FAIL: $summary_file has no figure $name"
        exit 1
    }
}

# ================================================================
# Pending rows
# ================================================================

# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed; a row
# without an item covers every item of its check.
set pending {}
if {[file readable $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend pending [lindex [split $line] 0]
    }
    close $file
}

proc covered {key} {
    global pending
    lassign [split $key :] name check item
    foreach row $pending {
        lassign [split $row :] row_name row_check row_item
        if {![string match $row_name $name] || $row_check ne $check} continue
        if {$row_item eq "" || [string match $row_item $item]} { return 1 }
    }
    return 0
}

# ================================================================
# Judgement
# ================================================================

set checks [list \
    routing:overflow          [expr {[dict get $figures overflow] == 0}] \
    routing:unrouted          [expr {[dict get $figures unrouted] == 0}] \
    routing:router_violations [expr {[dict get $figures router_violations] == 0}]]
foreach name {setup/func/SS hold/func/SS setup/func/FF hold/func/FF} {
    lappend checks slack:$name [expr {[dict get $figures $name] >= 0}]
}

# The overflow of an incremental global route on a routed database only
# guides the wires that the ECO rerouted. Where the detailed route then
# left no violation and no open net, it is printed but not judged.
set settled [expr {$route_kind eq "incremental" && [dict get $figures router_violations] == 0
                   && [dict get $figures unrouted] == 0}]

set failures 0
foreach {item passed} $checks {
    set key $top:$item
    set figure [dict get $figures [lindex [split $item :] 1]]
    if {!$passed && $item eq "routing:overflow" && $settled} {
        puts [format "note     %-40s %s (incremental global route, detailed route clean)" $key $figure]
    } elseif {$passed} {
        puts [format "pass     %-40s %s" $key $figure]
    } elseif {[covered $key]} {
        puts [format "pending  %-40s %s" $key $figure]
    } else {
        puts [format "FAIL     %-40s %s" $key $figure]
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
