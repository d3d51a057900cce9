source flow/load.tcl

set noc_db [expr {[info exists ::env(NOC_DB)] ? $::env(NOC_DB) : "$build/3_place.odb"}]
require {[file exists $noc_db]} "$noc_db does not exist"
read_db $noc_db
set block [ord::get_db_block]

set failures 0
proc expect {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "check_noc_boundary: FAIL $message"
        incr failures
    }
}

set driver_reach 20.0
set load_reach 20.0
set register_reach 30.0

proc distance {iterm x y} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    require {$found} "[[$iterm getInst] getName] has no placed pin"
    return [microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
}

set outputs 0
set inputs 0
set worst_driver 0.0
set worst_load 0.0
set worst_register 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^noc_(in|out)_} $name]} continue
    lassign [$bterm getFirstPinLocation] found x y
    require {$found} "$name is not placed"
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        incr outputs
        set driver [$net getFirstOutput]
        require {$driver ne "NULL"} "$name has no driver"
        set span [distance $driver $x $y]
        set worst_driver [expr {max($worst_driver, $span)}]
        expect {$span <= $driver_reach} [format "%s driven from %.1f um" $name $span]
        set other [expr {[llength [$net getITerms]] - 1}]
        expect {$other == 0} "$name shares its net with $other loads"

        # the register in front of the pin, or the gate for a handshake port
        set cell [lindex [pin_drivers $bterm] end]
        if {$name ni $noc_gated_ports} {
            expect {[is_flop $cell]} "$name is driven by [$cell getName], not a register"
        }
        set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set span [distance $output $x $y]
        set worst_register [expr {max($worst_register, $span)}]
        expect {$span <= $register_reach} [format "%s register %s stands %.1f um away" $name [$cell getName] $span]
    } else {
        incr inputs
        foreach iterm [$net getITerms] {
            set span [distance $iterm $x $y]
            set worst_load [expr {max($worst_load, $span)}]
            expect {$span <= $load_reach} [format "%s loads %s at %.1f um" $name [[$iterm getInst] getName] $span]
        }

        # the registers behind the pin
        if {$name in $noc_gated_ports} continue
        set registers 0
        foreach inst [noc_reached $net] {
            if {![is_flop $inst] || ![in_strip $inst]} continue
            incr registers
            set span [distance [$inst findITerm CLK] $x $y]
            set worst_register [expr {max($worst_register, $span)}]
            expect {$span <= $register_reach} [format "%s register %s stands %.1f um away" $name [$inst getName] $span]
        }
        expect {$registers > 0} "$name reaches no port register"
    }
}
expect {$outputs == 132 && $inputs == 132} "found $outputs noc outputs and $inputs noc inputs, not 132 of each"

puts [format "check_noc_boundary: %s, %d outputs, %d inputs" [file tail $noc_db] $outputs $inputs]
puts [format "check_noc_boundary: output drivers within %.1f um (limit %.0f), input loads within %.1f um (limit %.0f)" \
    $worst_driver $driver_reach $worst_load $load_reach]
puts [format "check_noc_boundary: port registers within %.1f um (limit %.0f), handshake gates for %s" \
    $worst_register $register_reach [join $noc_gated_ports {, }]]
if {$failures} {
    puts "check_noc_boundary: FAIL ($failures)"
    exit 1
}
puts "check_noc_boundary: PASS"
