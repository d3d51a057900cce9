# clock-pin slew at TT on the block after the tree stage, with the placement's parasitics
# The specification holds every clock pin to 60 ps at TT, which sign-off reads on the routed block only. This reads
# it after the tree, with the clock wires estimated on the tree's layer as the stage does, against the limit divided
# by clock_slew_route_factor: routing raised run 025's worst clock pin from the tree stage's estimate to sign-off's.
source flow/load.tcl
source flow/settings_back_end.tcl

set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/4_cts.odb"}]
require {[file exists $clock_db]} "$clock_db does not exist"
set limit [expr {$clock_slew_limit / $clock_slew_route_factor}]

read_db $clock_db
read_libraries TT
source $kit/rc/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
set block [ord::get_db_block]

set pins 0
set over 0
set worst 0.0
set worst_pin ""
set unread {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
        set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
        if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
            lappend unread $name
            continue
        }
        incr pins
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
if {[llength $unread]} {
    puts "check_clock_slew: FAIL [llength $unread] clock pins without a slew, first [lindex $unread 0]"
    exit 1
}
if {!$pins} {
    puts "check_clock_slew: FAIL no clock pins found"
    exit 1
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "check_clock_slew: %s worst %.1f ps at %s, %d of %d clock pins over %.1f ps (%.0f ps at TT over %.2f)" \
    $verdict $worst $worst_pin $over $pins $limit $clock_slew_limit $clock_slew_route_factor]
exit [expr {$over ? 1 : 0}]
