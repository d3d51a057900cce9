source flow/load.tcl
source flow/scan.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build/scan_chains.txt"}]
foreach file [list $floorplan_db $placed_db $chain_file] {
    require {[file exists $file]} "$file does not exist"
}

set failures 0
proc expect {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: FAIL $message"
        incr failures
    }
}

# utilization at floorplan, before scan and repair
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set per_micron [expr {double([$block getDbUnitsPerMicron])}]
set used 0.0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set used [expr {$used + [$box getDX] * [$box getDY] / $per_micron / $per_micron}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used * $per_micron * $per_micron / ([$core dx] * [$core dy])}]
expect {abs($utilization - 100.0 * $core_utilization) <= 1.0} [format "utilization at floorplan %.1f%%, not %.0f%% +-1" $utilization [expr {100.0 * $core_utilization}]]
puts [format "check_floorplan: utilization at floorplan %.2f%%" $utilization]
odb::dbDatabase_destroy $floorplan

# the placed design
read_db $placed_db
read_libraries SS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - $die_aspect) <= 0.01 * $die_aspect} [format "die aspect %.3f:1, not %.1f:1" $aspect $die_aspect]
puts [format "check_floorplan: die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

# keep-outs: no row and no other cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc overlapping {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlapping [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $keepout]} {
            incr rows
        }
    }
    expect {$rows == 0} "$rows rows enter the keep-out of [$macro getName]"
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlapping [corners [$inst getBBox]] $keepout]} {
            incr intruders
        }
    }
    expect {$intruders == 0} "$intruders cells inside the keep-out of [$macro getName]"
}
puts "check_floorplan: keep-outs of [llength $macros] macros checked"

# macro orientations
proc index_of {inst word} {
    if {[regexp "${word}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
        return $index
    }
    return -1
}
set seen {banks 0 buffers 0 twiddle 0 coefficient 0}
foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {$master eq "fakeram_256x64" && [string match *u_corner_turn* $name]} {
        set wanted [expr {[index_of $macro g_bank] % 2 ? "R0" : "MY"}]
        dict incr seen banks
    } elseif {$master eq "fakeregfile_32x46" && [string match *g_work_buffer* $name]} {
        set wanted [expr {[index_of $macro g_work_buffer] % 2 ? "R0" : "MY"}]
        dict incr seen buffers
    } elseif {$master eq "fakeram7_64x256" && [string match *u_twiddle* $name]} {
        set wanted MY
        dict incr seen twiddle
    } elseif {$master eq "fakeram7_64x256" && [string match *u_coefficient* $name]} {
        set wanted R0
        dict incr seen coefficient
    } else {
        expect 0 "unexpected macro $name ($master)"
        continue
    }
    expect {$orient eq $wanted} "$name is $orient, not $wanted"
}
expect {$seen eq {banks 8 buffers 4 twiddle 1 coefficient 1}} "macros found: $seen"
puts "check_floorplan: macro orientations checked ($seen)"

# pin sides
set core [$block getCoreArea]
set centre_x [expr {$die_width / 2}]
set lane_bottom [band lane_bottom]
set lane_top [band lane_top]
proc pin_place {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc side {x y} {
    global die_width die_height
    if {$y <= 0.5} { return south }
    if {$y >= $die_height - 0.5} { return north }
    if {$x <= 0.5} { return west }
    if {$x >= $die_width - 0.5} { return east }
    return inside
}
set ring_left $die_width
set ring_right 0
foreach term [$block getBTerms] {
    set name [$term getName]
    lassign [pin_place $term] layer x y
    switch -regexp -- $name {
        {^(noc_|clk_core|rst_core_n)} { set wanted south }
        {^ft_in_} { set wanted west }
        {^ft_out_} { set wanted east }
        {^(ring_|clk_ring|rst_ring_n|scan_|clk_fab|rst_fab_n)} { set wanted north }
        default { set wanted unknown }
    }
    expect {[side $x $y] eq $wanted} "pin $name is on the [side $x $y] side, not $wanted"
    if {[string match ft_* $name]} {
        expect {$layer in {M4 M6} && $y > $lane_bottom && $y < $lane_top} "pin $name is on $layer at y $y, outside the lane"
    }
    if {[string match ring_* $name]} {
        set ring_left [expr {min($ring_left, $x)}]
        set ring_right [expr {max($ring_right, $x)}]
    }
    if {$name in {clk_core rst_core_n clk_fab rst_fab_n}} {
        expect {abs($x - $centre_x) < 5.0} "pin $name is [format %.1f [expr {$x - $centre_x}]] um from the middle of its edge"
    }
}
expect {$ring_left > $centre_x} "ring pins start west of the middle"
foreach name {clk_ring rst_ring_n} {
    lassign [pin_place [$block findBTerm $name]] layer x y
    expect {$x >= $ring_left - 2.0 && $x <= $ring_right + 2.0} "pin $name is not beside the ring pins"
}
for {set bit 0} {$bit < 512} {incr bit} {
    set in_pin [pin_place [$block findBTerm "ft_in_data\[$bit\]"]]
    set out_pin [pin_place [$block findBTerm "ft_out_data\[$bit\]"]]
    expect {[lindex $in_pin 0] eq [lindex $out_pin 0] && [lindex $in_pin 2] == [lindex $out_pin 2]} "ft_in_data\[$bit\] is not opposite ft_out_data\[$bit\]"
}
puts "check_floorplan: [llength [$block getBTerms]] pin sides checked"

# scan chains, traced in the database
set file [open $chain_file]
set listed {}
set current -1
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> current clock length]} {
        dict set listed $current [list $clock $length]
    }
}
close $file
expect {[dict size $listed] == 16} "[dict size $listed] chains listed, not 16"

# the next scan input or the chain's output gate, through the buffers and inverters that repair added
proc next_on_chain {net} {
    set queue [list $net]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {$pin eq "A" && [string match u_scan_out_* [$inst getName]]} {
                return [list out $inst]
            }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

set enable [[$block findBTerm scan_en] getNet]
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set ended 0
    while {$length < 100000} {
        lassign [next_on_chain $net] kind inst
        if {$kind eq "flop"} {
            dict set clocks [clock_source $inst] 1
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        if {$kind eq "out"} {
            set out [[$inst findITerm Y] getNet]
            # the port buffer stands between the gate and its pin
            while {![llength [$out getBTerms]] && [llength [$out getITerms]] == 2} {
                set load [lindex [lmap term [$out getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
                if {$load eq "" || ![string match BUF* [[[$load getInst] getMaster] getName]]} break
                set out [[[$load getInst] findITerm Y] getNet]
            }
            set ports [lmap term [$out getBTerms] {$term getName}]
            set ended [expr {[[$inst findITerm B] getNet] eq $enable && $ports eq [list "scan_out\[$chain\]"]}]
        }
        break
    }
    incr chained $length
    expect {$ended} "chain $chain does not end in scan_out\[$chain\] gated by scan_en"
    expect {[dict size $clocks] == 1} "chain $chain mixes clocks [dict keys $clocks]"
    if {[dict exists $listed $chain]} {
        lassign [dict get $listed $chain] clock listed_length
        expect {$length == $listed_length} "chain $chain has $length flops in the database and $listed_length in the list"
        expect {[dict keys $clocks] eq $clock} "chain $chain runs on [dict keys $clocks], listed as $clock"
        set wanted [expr {$chain < 12 ? "clk_core" : $chain < 15 ? "clk_fab" : "clk_ring"}]
        expect {$clock eq $wanted} "chain $chain is on $clock, not $wanted"
    }
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFFHQN* $master]} { incr plain }
}
expect {$chained == $flops} "$chained flops on chains, $flops scan flops in the design"
expect {$plain == 0} "$plain flops have no scan"
puts "check_floorplan: 16 chains traced, $chained flops"

# routing layers: signals up to M7, M8 and M9 for supplies only
expect {[lindex $signal_layers 1] eq "M7" && [lindex $clock_layers 1] eq "M7"} "signal layers $signal_layers, clock layers $clock_layers"
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            expect {[[$box getTechLayer] getName] ni $supply_layers} "pin [$term getName] is on [[$box getTechLayer] getName]"
        }
    }
}
set supply_shapes {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $supply_layers} {
                expect {[$net getSigType] in {POWER GROUND}} "net [$net getName] has a wire on $layer"
                dict incr supply_shapes $layer
            }
        }
    }
}
expect {[dict exists $supply_shapes M8] && [dict exists $supply_shapes M9]} "the grid has no M8 or M9 straps"
puts "check_floorplan: layers checked, supply straps $supply_shapes"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
