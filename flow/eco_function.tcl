# ----------------------------------------------------------------
# eco_function.tcl : functional patch on the release database
# ----------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
set pnr_dir   $::env(PNR_DIR)
set start_db  $::env(ECO_START_DB)
set patch     $::env(ECO_PATCH_FILE)

read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ================================================================
# Helpers
# ================================================================

proc plain {name} { return [string map {\\ {}} $name] }

# Combinational cells only: registers, gates, macros, taps and fill
# are never part of a cone.
proc is_logic {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    return [expr {![regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

# Names take the database's escapes of bus brackets.
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block [escaped $name]]
    if {$net eq "NULL"} { error "eco_function: net $name exists already" }
    return $net
}

proc new_inst {master_name name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_function: no master $master_name" }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    if {$inst eq "NULL"} { error "eco_function: instance $name exists already" }
    return $inst
}

# Loads of a net that lead only to scan inputs: SI pins, and buffers
# (hold buffers of the chain) whose own loads do the same
proc scan_loads {net} {
    set found {}
    foreach load [loads_of $net] {
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend found $load
            continue
        }
        set inst [$load getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads [loads_of $output]
        if {[llength $loads] && [llength [scan_loads $output]] == [llength $loads]} { lappend found $load }
    }
    return $found
}

# Each signal net's pins, with the master, place and orientation of
# their cells
proc pin_places {block} {
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

# ================================================================
# Start database
# ================================================================

remove_fillers

array set inst_of {}
foreach inst [$block getInsts] { set inst_of([plain [$inst getName]]) $inst }
array set net_of {}
foreach net [$block getNets] { set net_of([plain [$net getName]]) $net }

set pins_before [pin_places $block]

# ================================================================
# Patch
# ================================================================

set leaves    {}
set cells     {}
set endpoints {}
set additions {}
set removals  {}
set reclocks  {}
set file [open $patch]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    set words [lrange $line 1 end]
    switch [lindex $line 0] {
        leaf            { dict set leaves [lindex $words 0] [lrange $words 1 end] }
        cell            { lappend cells $words }
        endpoint        { lappend endpoints $words }
        add_register    { lappend additions $words }
        reclock         { lappend reclocks $words }
        remove_register { lappend removals [lindex $words 0] }
        default         { error "eco_function: unknown patch line: $line" }
    }
}
close $file
puts "eco_function: [llength $endpoints] endpoints, [llength $cells] cells, [llength $additions] registers added, [llength $removals] removed, [llength $reclocks] clocked anew"

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ================================================================
# Added registers
# ================================================================

# Added flops are made as scan flops of the same drive and threshold;
# their clock and chain are settled once they are placed.
set added_registers {}
foreach entry $additions {
    lassign $entry name master source siblings
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "eco_function: added register $name is a $master, which has no scan twin"
    }
    set inst [new_inst SDFHx${drive}_ASAP7_75t_$vt $name]
    set inst_of([plain $name]) $inst
    dict set added_registers $inst [list $source $siblings]
}

# ================================================================
# Leaves
# ================================================================

# Patch nets that stand for nets of the database
set ties {}
foreach {patch_net leaf} $leaves {
    set kind [lindex $leaf 0]
    switch $kind {
        register {
            lassign $leaf kind name pin
            if {![info exists inst_of($name)]} { error "eco_function: no register $name in the database" }
            set iterm [$inst_of($name) findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_function: register $name ([[$inst_of($name) getMaster] getName]) has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "[plain $name]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $leaf 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco_function: no port [lindex $leaf 1]" }
            set net [$bterm getNet]

            # An input that the flow buffered at its port feeds new logic
            # from behind that buffer, as it feeds the old.
            set loads [$net getITerms]
            if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    foreach iterm [$buffer getITerms] {
                        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
                    }
                }
            }
        }
        macro {
            lassign $leaf kind name pin
            set net [[$inst_of($name) findITerm $pin] getNet]
        }
        gate {
            lassign $leaf kind name pin
            set net [[$inst_of($name) findITerm $pin] getNet]
        }
        net {
            set name [lindex $leaf 1]
            if {![info exists net_of($name)]} { error "eco_function: no net $name in the database" }
            set net $net_of($name)
        }
        constant {
            set net [new_net "${patch_net}_tie"]
            set tie [new_inst [expr {[lindex $leaf 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] "${patch_net}_tie"]
            [$tie findITerm [expr {[lindex $leaf 1] ? "H" : "L"}]] connect $net
            lappend ties $tie
        }
        default { error "eco_function: unknown leaf $leaf" }
    }
    if {$net eq "NULL"} { error "eco_function: leaf $leaf has no net" }
    set resolved($patch_net) $net
}

# ================================================================
# Endpoints
# ================================================================

set end_pins {}
set end_ports {}
foreach entry $endpoints {
    set kind [lindex $entry 0]
    set root [lindex $entry end]
    switch $kind {
        register { set pin [$inst_of([lindex $entry 1]) findITerm D] }
        gate     { set pin [$inst_of([lindex $entry 1]) findITerm ENA] }
        macro    { set pin [$inst_of([lindex $entry 1]) findITerm [lindex $entry 2]] }
        port {
            set bterm [$block findBTerm [lindex $entry 1]]
            if {[llength [loads_of [$bterm getNet]]] > 0} {
                error "eco_function: output port [lindex $entry 1] is also read inside the block"
            }
            lappend end_ports $bterm $root
            continue
        }
    }
    if {$pin eq "NULL"} { error "eco_function: no endpoint pin for $entry" }
    lappend end_pins $pin $root
}

# ================================================================
# Old cones
# ================================================================

# Cells that feed changed endpoints, traced back through every buffer,
# inverter and resized gate of the database to registers, ports,
# macros and ties
set kept_nets {}
foreach name [array names resolved] { dict set kept_nets $resolved($name) 1 }

# The data input of a removed register ends a cone as well.
set end_pin_set {}
set cone {}
set front {}
set ends [lmap {pin root} $end_pins { set pin }]
foreach name $removals { lappend ends [$inst_of($name) findITerm D] }
foreach pin $ends {
    dict set end_pin_set $pin 1
    if {[$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
}
foreach {bterm root} $end_ports { lappend front [$bterm getNet] }
set visited {}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $kept_nets $net]} continue
    set inst [$driver getInst]
    if {![is_logic $inst]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lappend front [$iterm getNet]
    }
}

# A cone cell goes only when every load of its output is another such
# cell or a changed endpoint.
set end_port_set {}
foreach {bterm root} $end_ports { dict set end_port_set $bterm 1 }
set removable $cone
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $removable] {
        set keep 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[dict exists $kept_nets $net]} { set keep 1; break }
            foreach bterm [$net getBTerms] {
                if {![dict exists $end_port_set $bterm]} { set keep 1 }
            }
            foreach load [loads_of $net] {
                if {![dict exists $removable [$load getInst]] && ![dict exists $end_pin_set $load]} { set keep 1 }
            }
        }
        if {$keep} {
            dict unset removable $inst
            set changed 1
        }
    }
}
puts "eco_function: old cones hold [dict size $cone] cells, [dict size $removable] feed only changed endpoints"

# ================================================================
# Edits
# ================================================================

set removed_names {}
set touched {}
foreach pin $ends {
    if {[$pin getNet] ne "NULL"} { lappend touched [[$pin getNet] getName] }
    $pin disconnect
}
foreach inst [dict keys $removable] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend touched [[$iterm getNet] getName] }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}

# The port's old driver, if it outlived its cone, lets go of the port.
foreach {bterm root} $end_ports {
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL"} {
        $driver disconnect
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend touched [[$iterm getNet] getName] }
        }
    }
}

# Removed registers leave their chain: the next stage takes this one's
# scan input.
set chain_edits {}
foreach name $removals {
    set inst $inst_of($name)
    set scan_in [[$inst findITerm SI] getNet]
    set output  [[$inst findITerm QN] getNet]
    set readers {}
    set chain {}
    if {$output ne "NULL"} {
        set chain [scan_loads $output]
        foreach load [loads_of $output] {
            if {$load ni $chain} { lappend readers [[$load getInst] getName] }
        }
    }
    if {[llength $readers]} {
        error "eco_function: removed register $name is still read by [lindex $readers 0] and [expr {[llength $readers] - 1}] more cells outside the changed cones"
    }
    if {$output ne "NULL"} {
        foreach load $chain {
            $load disconnect
            $load connect $scan_in
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend touched [[$iterm getNet] getName] }
    }
    lappend removed_names [$inst getName]
    lappend chain_edits remove [$inst getName]
    odb::dbInst_destroy $inst
}

# New cells and nets
set new_insts $ties
foreach inst [dict keys $added_registers] { lappend new_insts $inst }
foreach entry $cells {
    lassign $entry name master connections
    set inst [new_inst $master $name]
    lappend new_insts $inst
    foreach {pin patch_net} $connections {
        if {![info exists resolved($patch_net)]} { set resolved($patch_net) [new_net $patch_net] }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_function: $master has no pin $pin" }
        $iterm connect $resolved($patch_net)
    }
}
foreach {pin root} $end_pins { $pin connect $resolved($root) }
set count 0
foreach {bterm root} $end_ports {
    set buffer [new_inst BUFx2_ASAP7_75t_L "eco_port_buffer_$count"]
    [$buffer findITerm A] connect $resolved($root)
    [$buffer findITerm Y] connect [$bterm getNet]
    lappend new_insts $buffer
    incr count
}

# ================================================================
# Dead gates
# ================================================================

# A net left without loads loses its driver, and so on back along the
# cone. Registers, gates and macros stay.
set swept 0
while {[llength $touched]} {
    set net [$block findNet [lindex $touched end]]
    set touched [lrange $touched 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [loads_of $net]]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![is_logic $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend touched [[$iterm getNet] getName] }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco_function: [llength $removed_names] cells removed, $swept of them swept as dead"

# ================================================================
# Placement
# ================================================================

# Each new cell starts at the mean place of the cells it connects to,
# repeated so that chains of new cells settle between their ends.
set new_set {}
foreach inst $new_insts { dict set new_set $inst 1 }
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $new_set $peer] && ![info exists placed($peer)]} continue
                lassign [$peer getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            set placed($inst) 1
        }
    }
}
foreach inst $new_insts {
    if {![info exists placed($inst)]} { error "eco_function: [$inst getName] has no placed neighbour" }
    $inst setPlacementStatus PLACED
}

# Added registers: clock from the nearest register of the same clock,
# and a place in that register's chain, right after it
proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
# The port that clocks a register through buffers alone, or nothing
proc clock_port {register} {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $new_set $inst]} { lappend scan_registers $inst }
}
dict for {inst clock} $added_registers {
    lassign $clock source names
    set best ""
    if {$source eq "port"} {
        set ranked {}
        foreach register $scan_registers { lappend ranked [list [distance $inst $register] $register] }
        foreach entry [lsort -integer -index 0 $ranked] {
            if {[clock_port [lindex $entry 1]] eq [lindex $names 0]} { set best [lindex $entry 1]; break }
        }
    } else {
        foreach name $names {
            if {![info exists inst_of($name)]} continue
            set sibling $inst_of($name)
            if {[$sibling findITerm SI] eq "NULL"} continue
            if {$best eq "" || [distance $inst $sibling] < [distance $inst $best]} { set best $sibling }
        }
    }
    if {$best eq ""} { error "eco_function: added register [$inst getName] has no scan register on its clock" }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE]  connect [[$best findITerm SE] getNet]
    set output [[$best findITerm QN] getNet]
    set own    [[$inst findITerm QN] getNet]
    if {$own eq "NULL"} {
        set own [new_net "[plain [$inst getName]]_QN"]
        [$inst findITerm QN] connect $own
    }
    foreach load [scan_loads $output] {
        $load disconnect
        $load connect $own
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $own
    }
    [$inst findITerm SI] connect $output
    lappend chain_edits add [list [$inst getName] [$best getName]]
    puts "eco_function: added register [$inst getName] clocked and chained with [$best getName]"
}
# Registers whose new enable their old gate does not cover move to the
# ungated clock of the nearest register on the same port.
foreach entry $reclocks {
    lassign $entry name kind port
    set inst $inst_of($name)
    set ranked {}
    foreach register $scan_registers {
        if {$register ne $inst} { lappend ranked [list [distance $inst $register] $register] }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $ranked] {
        if {[clock_port [lindex $candidate 1]] eq $port} { set best [lindex $candidate 1]; break }
    }
    if {$best eq ""} { error "eco_function: no register on the ungated $port for $name" }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$best findITerm CLK] getNet]
    puts "eco_function: register $name now clocked with [$best getName]"
}
global_connect

# Every cell of the start stays where it is while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ================================================================
# Scan chains
# ================================================================

set chains [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $chains] \n] \n]
close $chains
foreach {action entry} $chain_edits {
    if {$action eq "remove"} {
        set index [lsearch -exact $lines "  $entry"]
        set lines [lreplace $lines $index $index]
    } else {
        lassign $entry name after
        set index [lsearch -exact $lines "  $after"]
        set lines [linsert $lines [expr {$index + 1}] "  $name"]
    }
}
set record [open $pnr_dir/scan_chains.txt w]
set header ""
set members {}
foreach line [concat $lines [list "chain end"]] {
    if {[string match "chain *" $line]} {
        if {$header ne ""} {
            puts $record [lreplace $header end end [llength $members]]
            foreach member $members { puts $record $member }
        }
        set header $line
        set members {}
    } else {
        lappend members $line
    }
}
close $record

# ================================================================
# Incremental route
# ================================================================

# Nets whose pins changed or moved lose their wires, so the router
# routes them anew rather than patching stale ones.
set rerouted 0
dict for {name pins} [pin_places $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    incr rerouted
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_function: $rerouted nets to route"

file delete $pnr_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $pnr_dir/route_congestion.rpt
set overflow 0
if {[file exists $pnr_dir/route_congestion.rpt]} {
    set report [open $pnr_dir/route_congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr overflow }
    }
    close $report
}

set_thread_count $thread_count
set route_options [list \
    -output_drc $pnr_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1]

# A pin without an access point (DRT-1231) can stop the route on nets
# that were not touched. The wires of the nets that the message names
# are destroyed and the route runs again; if it stops once more, every
# signal wire goes and the route runs from the guides alone.
if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "eco_function: $message"
    set named 0
    foreach word [regexp -all -inline {\S+} $message] {
        set net [$block findNet [string trim $word ",.;:'\""]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr named
        }
    }
    if {!$named || [catch {detailed_route {*}$route_options} message]} {
        if {$named && ![string match *DRT-1231* $message]} { error $message }
        puts "eco_function: routing every signal net again from its guide"
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$route_options
    }
}

write_db  $pnr_dir/route.odb
write_def $pnr_dir/route.def

# ================================================================
# Results
# ================================================================

# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 20} { puts "unrouted net [$net getName]" }
        incr unrouted
    }
}

set violations 0
if {[file exists $pnr_dir/route_drc.rpt]} {
    set report [open $pnr_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $report
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $pnr_dir/route.spef
}

set summary [open $pnr_dir/route_summary.txt w]
puts $summary [format "%-18s %d" overflow $overflow]
puts $summary [format "%-18s %d" unrouted $unrouted]
puts $summary [format "%-18s %d" router_violations $violations]
foreach {corner name} {slow SS fast FF} {
    puts $summary [format "%-18s %.1f" setup/func/$name [worst_slack -max -corner $corner]]
    puts $summary [format "%-18s %.1f" hold/func/$name  [worst_slack -min -corner $corner]]
}
puts $summary [format "%-18s %.1f" setup_tns [total_negative_slack -max]]
puts $summary [format "%-18s %.1f" hold_tns  [total_negative_slack -min]]
close $summary

set record [open $pnr_dir/function_report.txt w]
puts $record [format "%-22s %8d" endpoints       [llength $endpoints]]
puts $record [format "%-22s %8d" cells_added     [llength $new_insts]]
puts $record [format "%-22s %8d" cells_removed   [llength $removed_names]]
puts $record [format "%-22s %8d" registers_added [dict size $added_registers]]
puts $record [format "%-22s %8d" registers_removed [llength $removals]]
puts $record [format "%-22s %8d" registers_clocked_anew [llength $reclocks]]
puts $record [format "%-22s %8d" nets_rerouted   $rerouted]
puts $record [format "%-22s %8d" overflow        $overflow]
puts $record [format "%-22s %8d" unrouted        $unrouted]
puts $record [format "%-22s %8d" router_violations $violations]
foreach inst $new_insts { puts $record "added   [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed_names { puts $record "removed $name" }
close $record
if {$unrouted > 0} { error "eco_function: $unrouted unrouted nets" }
