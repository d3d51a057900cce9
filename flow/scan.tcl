# scan flops, chains and their stitching in odb

proc bterm_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    require {$term ne "NULL"} "no port $name"
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc group_of {inst} {
    set group [$inst getGroup]
    return $group
}

# swap every DFFHQN for its SDFH twin, keeping name, nets and fence
proc insert_scan_flops {swap enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} continue
        require {[dict exists $swap $base]} "no scan twin for $master_name"
        set twin [$db findMaster [dict get $swap $base]_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [iterm_net $inst $pin]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    }
    return $swapped
}

# the clock port behind a register clock pin, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [iterm_net $inst CLK]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [iterm_net $driver CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [iterm_net $driver A]
        } else {
            break
        }
    }
    return ""
}

# a synchronizer's first stage samples a reset port or a register of another clock
proc first_stage {inst domain domains} {
    set net [iterm_net $inst D]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [string match rst_* [$term getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[dict exists $domains [$driver getName]]} {
            return [expr {[dict get $domains [$driver getName]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [iterm_net $driver A]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by rows of about 5 um, alternating direction, from north to south
proc snake_order {insts} {
    set row_pitch [dbu 5.0]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {-($y / $row_pitch)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc split_by_x {insts count} {
    set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set parts {}
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}

# chains by clock and stage, stitched QN to SI in placement order
proc stitch_chains {core_chain_count enable_net chain_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set domains {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source $inst]
        require {$source in {clk_core clk_fab clk_ring}} "scan flop [$inst getName] has no known clock ($source)"
        dict set domains [$inst getName] $source
        lappend flops $inst
    }

    set members [dict create]
    set core_flops {}
    foreach inst $flops {
        set name [$inst getName]
        switch -- [dict get $domains $name] {
            clk_core {
                lappend core_flops $inst
            }
            clk_ring {
                dict lappend members 15 $inst
            }
            clk_fab {
                if {[regexp {^u_feedthrough\.west_} $name]} {
                    dict lappend members 12 $inst
                } elseif {[regexp {^u_feedthrough\.east_} $name]} {
                    dict lappend members 14 $inst
                } else {
                    dict lappend members 13 $inst
                }
            }
        }
    }
    set chain 0
    foreach part [split_by_x $core_flops $core_chain_count] {
        dict set members $chain $part
        incr chain
    }

    set and_master [$db findMaster AND2x2_ASAP7_75t_R]
    set report [open $chain_file w]
    for {set chain 0} {$chain < 16} {incr chain} {
        require {[dict exists $members $chain] && [llength [dict get $members $chain]] > 0} "scan chain $chain is empty"
        set order [snake_order [dict get $members $chain]]

        # a synchronizer's first stage never ends a chain, so the last other flop is moved to the end
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set candidate [lindex $order $last]
            if {![first_stage $candidate [dict get $domains [$candidate getName]] $domains]} break
        }
        require {$last >= 0} "chain $chain holds only synchronizer first stages"
        set order [concat [lreplace $order $last $last] [list $candidate]]
        require {![first_stage [lindex $order end] [dict get $domains [[lindex $order end] getName]] $domains]} \
            "chain $chain ends on a synchronizer's first stage"

        set previous [bterm_net "scan_in\[$chain\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [iterm_net $inst QN]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }

        # scan_out is the last flop gated by scan_en, so it stays low in functional mode
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            remove_dead_driver $old
        }
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $out_net
        set gate [odb::dbInst_create $block $and_master "u_scan_out_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $out_net
        lassign [centre [lindex $order end]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        puts $report "chain $chain clock [dict get $domains [[lindex $order 0] getName]] length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
    close $report
}

# a tie cell or buffer whose output nothing reads any more, and the ties behind such a buffer
# The old net keeps the port's name, so a driver left on it would be written as a second driver of the port.
proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE(HI|LO)|BUFx)} $master]} {
            continue
        }
        set others 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
                incr others
            }
        }
        if {$others > 0} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input [lsort -unique $inputs] {
        remove_dead_driver $input
    }
}
