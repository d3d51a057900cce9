source flow/load.tcl
source flow/settings_back_end.tcl

# delay cells at the hold endpoints that the swaps left, routed into the block
# this session reads the swapped block without extraction, because extraction drops the router's patch shapes
set ::clock_tree_built 1
read_checkpoint $build/5_eco_swapped.odb $back_end_corners $func_sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# each line names a pin and the number of delay cells to put in front of it
set stream [open $build/5_eco_hold_pins.txt]
set names {}
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    require {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} "unparsed line in 5_eco_hold_pins.txt: $line"
    dict set names {*}$line
}
close $stream
# drivers to take the next drive strength, for slew
set stream [open $build/5_eco_resize.txt]
set resize {}
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set resize {*}$line
    }
}
close $stream
# ECO_HOLD_CELLS=0 routes the resized drivers alone, after a patch with delay cells was not kept
set delay_cells [expr {$eco_delay_cells && (![info exists ::env(ECO_HOLD_CELLS)] || $::env(ECO_HOLD_CELLS))}]
set stage [expr {$delay_cells ? "5_eco_hold" : "5_eco_resize"}]
if {!$delay_cells} {
    set names {}
    # drivers that took their own cells back in the patch are not resized again
    if {[file exists $build/5_eco_hold_dropped.txt]} {
        set stream [open $build/5_eco_hold_dropped.txt]
        foreach name [split [read $stream] \n] {
            dict unset resize $name
        }
        close $stream
    }
}
if {!$eco_delay_cells || !$eco_resize} {
    set resize {}
}
if {![llength $names] && ![dict size $resize]} {
    write_db $build/5_eco.odb
    puts "eco_hold: no hold endpoints or drivers to change, delay cells [expr {$eco_delay_cells ? "on" : "off"}], resizing [expr {$eco_delay_cells && $eco_resize ? "on" : "off"}], the block is passed on"
    exit 0
}

# cell and place of every instance, to find what legalizing moves
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remember_placed
global_route -start_incremental

# the listed number of delay cells in series in front of each listed pin (an endpoint, or a buffer's input), beside it
set master [[ord::get_db] findMaster $eco_delay_cell]
require {$master ne "NULL"} "no $eco_delay_cell in the libraries"
set index 0
set chains {}
set chain_of {}
set chain_cells {}
dict for {name count} $names {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    # the timer's names carry bare brackets, the database's escaped ones
    set inst_name [string map {[ \\[ ] \\]} $inst_name]
    set inst [$block findInst $inst_name]
    require {$inst ne "NULL"} "no instance $inst_name"
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    require {$net ne "NULL"} "$name is not connected"
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    dict set chains $name [list $iterm $net {}]
    for {set step 0} {$step < $count} {incr step} {
        set cell [odb::dbInst_create $block $master eco_hold_$index]
        set output [odb::dbNet_create $block eco_hold_net_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        dict set chain_of eco_hold_$index $name
        dict lappend chain_cells $name $cell
        set net $output
        incr index
    }
    $iterm connect $net
}
set resized 0
set resized_from {}
dict for {name master_name} $resize {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    require {$inst ne "NULL"} "no instance $name"
    set master [[ord::get_db] findMaster $master_name]
    require {$master ne "NULL"} "no $master_name in the libraries"
    dict set resized_from $name [list $inst [$inst getMaster]]
    $inst swapMaster $master
    incr resized
}
puts "eco_hold: $index delay cells ($eco_delay_cell), $resized drivers resized, [adopt_new_cells] placed in a fence"
# only the new and resized cells move: every other placed cell is locked while legalizing, and placed again after
# it. Legalizing freely, 30 delay cells and 6 resized flops on run 015's block moved 205 neighbours, whose 494 nets
# then left 4,694 router violations after the first iteration.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# wires of every net on a new or moved cell are taken up
proc reroute_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend touched $inst
    }
}
puts "eco_hold: [llength $touched] cells new or moved, [reroute_nets $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# the router can stop on a pin without an access point on a net that the change did not touch (DRT-1231);
# that net's wires are taken up too and the route is run again. A route that ends with violations is run again
# too, with the wires of every net that the violations name taken up: on run 018's block the resized drivers'
# nets stood at 44 shorts from the router's fifth iteration on.
proc drc_count {file} {
    set stream [open $file]
    set count [regexp -all {violation type} [read $stream]]
    close $stream
    return $count
}
proc drc_nets {file} {
    set stream [open $file]
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
        dict set nets $name 1
    }
    close $stream
    return [dict keys $nets]
}
set violations -1
set first_location {}
set dropped {}
set named_resized {}
set reverted {}
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set route [list detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1]
    if {![catch {tee -variable route_log $route} message]} {
        set violations [drc_count $reports/${stage}_drc.rpt]
        if {$violations == 0 || $attempt == $eco_route_attempts} {
            break
        }
        # violations that stay after a pin's cells or a driver's resize were taken out do not come from them
        if {[llength $dropped] || [llength $reverted]} {
            break
        }
        # a delay cell on a net that a violation names moves along its row, from where it was first placed, before
        # the next attempt: on run 027's block one cell's output net and its neighbour's kept the same M2 short
        # beside the cell through two attempts that took up both nets' wires, so the short came from where the
        # cell stood
        set named [drc_nets $reports/${stage}_drc.rpt]
        set moved {}
        foreach name $named {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^eco_hold_\d+$} [$inst getName]] && $inst ni $moved} {
                    lappend moved $inst
                }
            }
        }
        global_route -start_incremental
        # a pin whose cells a violation still names after they were moved once gets its own net back without them,
        # and keeps the hold it had: on run 027's block the same M2 short stood beside the pin's flop after the
        # cell had moved 1.08 and 2.16 um, between the flop's scan input and the input pin above it in the next row
        set dropped_now {}
        set kept {}
        foreach inst $moved {
            set name [dict get $chain_of [$inst getName]]
            if {[dict exists $first_location [$inst getName]]} {
                if {$name ni $dropped_now} {
                    lappend dropped_now $name
                }
            } else {
                lappend kept [list $inst $name]
            }
        }
        foreach name $dropped_now {
            lassign [dict get $chains $name] iterm net
            $iterm disconnect
            foreach cell [dict get $chain_cells $name] {
                set output [[$cell findITerm Y] getNet]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
            }
            $iterm connect $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend dropped $name
            puts "eco_hold: delay cells in front of $name taken out after attempt $attempt, the pin keeps its own net"
        }
        set moved [lmap pair $kept {expr {[lindex $pair 1] in $dropped_now ? [continue] : [lindex $pair 0]}}]
        # a resized driver whose nets a violation names after they were routed again once takes its own cell back,
        # and its nets are routed again: in run 032 the 74-pin net of a BUFx5 resized to BUFx6f stood at 11
        # violations at its load pins through two attempts, and the patch was not kept
        set reverted_now {}
        dict for {name original} $resized_from {
            if {$name in $reverted} continue
            lassign $original inst master
            set hit 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] in $named} {
                    set hit 1
                }
            }
            if {!$hit} continue
            if {[dict exists $named_resized $name]} {
                $inst swapMaster $master
                reroute_nets [list $inst]
                lappend reverted_now $name
                lappend reverted $name
                puts "eco_hold: $name takes [$master getName] back after attempt $attempt, its nets are routed again"
            } else {
                dict set named_resized $name 1
            }
        }
        set named [lmap name $named {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
        set step 0
        if {[llength $moved]} {
            set step [expr {($attempt % 2 ? 1 : -1) * [dbu [expr {$eco_move_step * (($attempt + 1) / 2)}]]}]
            foreach inst $moved {
                if {![dict exists $first_location [$inst getName]]} {
                    dict set first_location [$inst getName] [$inst getLocation]
                }
                lassign [dict get $first_location [$inst getName]] x y
                $inst setLocation [expr {$x + $step}] $y
                $inst setPlacementStatus PLACED
            }
            set held {}
            foreach inst [$block getInsts] {
                if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend held $inst
                }
            }
            detailed_placement
            foreach inst $held {
                $inst setPlacementStatus PLACED
            }
            reroute_nets $moved
        }
        set taken 0
        foreach name $named {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken
            }
        }
        global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
        require {$taken > 0 || [llength $moved] || [llength $dropped_now] || [llength $reverted_now]} \
            "$violations router violations name no net to route again"
        puts "eco_hold: attempt $attempt ended with $violations violations, $taken nets rerouted,\
            [llength $moved] delay cells moved by [format %.2f [microns [expr {abs($step)}]]] um"
        continue
    }
    require {[regexp {Pin (\S+) does not have access point} $route_log -> pin]} "detailed route stopped: $message"
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    require {$inst ne "NULL"} "the router named $pin, which the block lacks"
    set net [[$inst findITerm $pin_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco_hold: attempt $attempt stopped at $pin, net [$net getName] rerouted"
    require {$attempt < $eco_route_attempts} "detailed route still stops after $attempt attempts"
}
set stream [open $build/5_eco_hold_dropped.txt w]
puts $stream [join [concat $dropped $reverted] \n]
close $stream
# a patch that the router leaves with violations is not kept: the swapped block, whose wires stand as routed, is
# passed on without delay cells, and its hold is what the swaps gave. On run 027's block the same five violations
# stood through four attempts, the last after the only pin that they named had lost its cell.
if {$violations != 0} {
    file copy -force $build/5_eco_swapped.odb $build/5_eco.odb
    puts "eco_hold: FALLBACK $violations router violations after $attempt attempt(s), the swapped block is passed on\
        without delay cells and without the $resized resized drivers"
    exit 0
}
check_antennas -report_file $reports/${stage}_antennas.txt
write_db $build/5_eco.odb
puts "eco_hold: [expr {$index - [tcl::mathop::+ 0 {*}[lmap name $dropped {llength [dict get $chain_cells $name]}]]}] delay cells and\
    [expr {$resized - [llength $reverted]}] resized drivers routed in $attempt attempt(s), [llength $dropped] pins without their cells,\
    [llength $reverted] drivers back on their own cells, $violations router violations remain"
