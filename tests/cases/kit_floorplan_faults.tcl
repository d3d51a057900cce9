source flow/load.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]

# a bank turned away from its channel
foreach inst [$block getInsts] {
    if {[string match *u_corner_turn*g_bank*0*u_sram* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# a noc pin on the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm noc_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 4}] [expr {[$die yMax] - 400}] [expr {[$die xMax] / 4 + 24}] [$die yMax]

# chain 3 cut after its first flop
set flop [[lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0] getInst]
while {[$flop findITerm QN] eq "NULL"} {
    set flop [[lindex [[[$flop findITerm Y] getNet] getITerms] end] getInst]
}
[$flop findITerm QN] disconnect

# a noc output register and the buffer at another noc output pin 50 um inside the block
set register [lindex [pin_drivers [$block findBTerm {noc_out_data[5]}]] end]
set buffer [[[[$block findBTerm {noc_out_data[0]}] getNet] getFirstOutput] getInst]
foreach inst [list $register $buffer] {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [dbu 50]}]
}

file mkdir $build/faults
write_db $build/faults/3_place.odb
