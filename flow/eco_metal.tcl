# ----------------------------------------------------------------
# eco_metal.tcl : metal-only change on a routed layout
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set metal_dir $::env(METAL_DIR)

# ================================================================
# Wire figures
# ================================================================

# Length in um on each routing layer and the cuts on each via layer,
# with every layer that the wire draws on
proc wire_figures {net} {
    set figures [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $figures }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                dict set figures "layer [$layer getName]" 1
                if {[$layer getType] eq "CUT"} { dict incr figures "cuts [$layer getName]" }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            dict set figures "layer $layer" 1
            set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
            if {![dict exists $figures "um $layer"]} { dict set figures "um $layer" 0.0 }
            dict set figures "um $layer" [expr {[dict get $figures "um $layer"] + $length}]
        }
    }
    return $figures
}

proc figure_layers {figures} {
    set layers {}
    dict for {key value} $figures {
        lassign $key kind layer
        if {$kind eq "layer"} { lappend layers $layer }
    }
    return $layers
}

proc describe_wire {figures} {
    set total 0.0
    set parts {}
    foreach layer [layer_order [figure_layers $figures]] {
        if {[dict exists $figures "um $layer"]} {
            set total [expr {$total + [dict get $figures "um $layer"]}]
            lappend parts [format "%s %.2f" $layer [dict get $figures "um $layer"]]
        }
        if {[dict exists $figures "cuts $layer"]} {
            lappend parts "$layer x[dict get $figures "cuts $layer"]"
        }
    }
    return [format "%8.2f um  %s" $total [join $parts ", "]]
}

# Layers in the technology's order
proc layer_order {layers} {
    set ordered {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getName] in $layers} { lappend ordered [$layer getName] }
    }
    return $ordered
}

# ================================================================
# Base layout
# ================================================================

# The DEF, not a database: a session that holds wires as special ones
# must start from the DEF.
read_def $::env(METAL_BASE_DEF)
set block [ord::get_db_block]

# ================================================================
# Change list
# ================================================================

# Names are taken as the netlist writes them or with escaped brackets.
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    if {$object eq "NULL"} { error "eco_metal: no [string tolower $kind] $name" }
    return $object
}

proc find_pin {inst_name pin_name} {
    set iterm [[find_object Inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco_metal: $inst_name has no pin $pin_name" }
    return $iterm
}

proc note_net {net} {
    global changed
    if {$net ne "NULL"} { dict set changed [$net getName] $net }
}

set changed [dict create]
set file [open $::env(METAL_CHANGES)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    set where "[file tail $::env(METAL_CHANGES)]:$number"
    switch -- [lindex $words 0]/[llength $words] {
        swap/5 {
            set first  [find_pin [lindex $words 1] [lindex $words 2]]
            set second [find_pin [lindex $words 3] [lindex $words 4]]
            set first_net  [$first getNet]
            set second_net [$second getNet]
            note_net $first_net
            note_net $second_net
            if {$first_net ne "NULL"} { $first disconnect }
            if {$second_net ne "NULL"} { $second disconnect }
            if {$second_net ne "NULL"} { $first connect $second_net }
            if {$first_net ne "NULL"} { $second connect $first_net }
        }
        disconnect/3 {
            set iterm [find_pin [lindex $words 1] [lindex $words 2]]
            if {[$iterm getNet] eq "NULL"} { error "eco_metal: $where: the pin is on no net" }
            note_net [$iterm getNet]
            $iterm disconnect
        }
        connect/4 {
            set iterm [find_pin [lindex $words 2] [lindex $words 3]]
            if {[$iterm getNet] ne "NULL"} {
                error "eco_metal: $where: the pin is on [[$iterm getNet] getName]; disconnect it first"
            }
            set net [find_object Net [lindex $words 1]]
            $iterm connect $net
            note_net $net
        }
        default { error "eco_metal: $where: cannot read '[string trim $line]'" }
    }
    puts "eco_metal: [string trim $line]"
}
close $file
if {[dict size $changed] == 0} { error "eco_metal: the change list changes no net" }

# One driver on every changed net that has loads
dict for {name net} $changed {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "eco_metal: net $name has $drivers drivers and $loads loads"
    }
}

# ================================================================
# Held wiring
# ================================================================

# A changed net's old wire goes whole, so a part of it above the routing
# layers would change a mask that the change must keep.
set metal_layers $::env(METAL_LAYERS)
set layer_names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set top_index [lsearch -exact $layer_names [lindex [split $metal_layers -] 1]]
set old_layers {}
dict for {name net} $changed {
    set layers [figure_layers [wire_figures $net]]
    foreach layer $layers {
        if {[lsearch -exact $layer_names $layer] > $top_index} {
            error "eco_metal: net $name has wiring on $layer, above the routing layers $metal_layers"
        }
    }
    set old_layers [concat $old_layers $layers]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The router moves neighbours and clock trunks of ordinary nets, whatever
# their wire type, so every other net becomes special, with its shapes
# as special wires, and only the changed nets are left to route.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
puts "eco_metal: [dict size $changed] nets to route, $held held as special wires"

# ================================================================
# Route
# ================================================================

set_routing_layers -signal $metal_layers
global_route

set_thread_count $thread_count
file delete $metal_dir/route_drc.rpt
detailed_route \
    -output_drc $metal_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $metal_layers -] 0] \
    -top_routing_layer    [lindex [split $metal_layers -] 1] \
    -verbose 1

set violations 0
if {[file exists $metal_dir/route_drc.rpt]} {
    set report [open $metal_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $report
}

# ================================================================
# Results
# ================================================================

set new_layers {}
set unrouted 0
set lines {}
dict for {name net} $changed {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] eq "NULL"} {
        puts "eco_metal: net $name is unrouted"
        incr unrouted
    }
    set figures [wire_figures $net]
    set new_layers [concat $new_layers [figure_layers $figures]]
    lappend lines [format "  %-56s %2d pins %s" $name $terms [describe_wire $figures]]
}

set report [open $metal_dir/route_report.txt w]
puts $report [format "%-22s %s" "nets changed" [dict size $changed]]
puts $report [format "%-22s %s" "nets held" $held]
puts $report [format "%-22s %s" "routing layers" $metal_layers]
puts $report [format "%-22s %s" "router violations" $violations]
puts $report [format "%-22s %s" "unrouted" $unrouted]
puts $report [format "%-22s %s" "layers before" [layer_order $old_layers]]
puts $report [format "%-22s %s" "layers after" [layer_order $new_layers]]
puts $report [format "%-22s %s" "layers touched" [layer_order [concat $old_layers $new_layers]]]
puts $report "changed nets after routing:"
puts $report [join $lines \n]
close $report

set list [open $metal_dir/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

write_def $metal_dir/scratch.def

if {$violations > 0 || $unrouted > 0} {
    error "eco_metal: $violations router violations, $unrouted unrouted nets"
}
