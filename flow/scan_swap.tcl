# ----------------------------------------------------------------
# scan_swap.tcl : replace flops with their scan twins
# ----------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold, with SE on scan_en
# and SI left open until the chains are stitched. Synchronizer flops stay plain,
# so no chain passes through them.
set db    [ord::get_db]
set block [ord::get_db_block]
set low     [odb::dbNet_create $block scan_tie_low]
set scan_en [$block findNet scan_en]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    if {[regexp $synchronizer_pattern [string map {\\ {}} [$inst getName]]]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }

    # The twin has two pins more, which swapMaster refuses, so the flop is
    # made again under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $low
    incr swapped
}

# Clock gates inferred by synthesis have SE tied off; give them scan_en,
# so that shift clocks every flop. A gate that the RTL places through its
# own clock gate cell keeps the test enable that the RTL gives it, since
# the SRAM macro gates have theirs tied low on purpose.
set gates 0
set kept_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    set net  [$term getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    if {[regexp $rtl_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        incr kept_gates
        continue
    }
    $term disconnect
    $term connect $scan_en
    incr gates
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates joined to scan_en, $kept_gates kept off it"
