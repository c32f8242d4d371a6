# ----------------------------------------------------------------
# open_gate.tcl : a final layout with one SRAM clock gate held open
# ----------------------------------------------------------------

# A damaged copy for the per-macro power comparison: the named macro's
# clock gate gets its test enable from a tie-high cell, so the macro is
# clocked in every cycle. Nothing else changes.
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(OPEN_GATE_INPUT)
set block [ord::get_db_block]

set gate [$block findInst $::env(OPEN_GATE_NAME)]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "open_gate: $::env(OPEN_GATE_NAME) is no clock gate"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] open_gate_tie]
set net [odb::dbNet_create $block open_gate_high]
[$tie findITerm H] connect $net
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
global_connect
puts "open_gate: [$gate getName] held open by [$tie getName]"

set output $::env(OPEN_GATE_OUTPUT)
file mkdir $output
write_db      $output/6_final.odb
write_def     $output/6_final.def
write_verilog $output/6_final.v
