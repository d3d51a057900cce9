source flow/settings.tcl
set_thread_count $threads

# the kit's liberty has timing groups on some outputs
suppress_message STA 1212
suppress_message PPL 70

# kit views for the given corners
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [liberty_files $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [liberty_files [lindex $corners 0]] {
            read_liberty $file
        }
    }
}

proc read_checkpoint {odb corners sdc} {
    global kit
    read_db $odb
    read_libraries $corners
    read_sdc $sdc
    source $kit/rc/setRC.tcl
}

# a checkpoint with a built clock tree: the placement's parasitics are estimated, with the clock wires on the tree's
# layer, before the constraints are read, because each port budget's reference register is chosen by its clock
# arrival as the constraints are read. Read on a block without parasitics, the choice for the NoC inputs arrived
# 40 ps after sign-off's at FF, and a NoC input's hold that the flow read at +38.7 ps stood at -1.2 ps at sign-off
# (run 020); on this estimate the choice arrived 2 ps before sign-off's.
proc read_built_checkpoint {odb corners sdc} {
    global kit cts_wire_layer
    read_db $odb
    read_libraries $corners
    source $kit/rc/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    read_sdc $sdc
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts stderr "error: $message"
        exit 1
    }
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every supply pin of every instance on VDD or VSS
proc check_supplies {} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr floating
            }
        }
    }
    require {$floating == 0} "$floating supply pins are not on VDD or VSS"
}

proc band {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] band_$name]
    require {$property ne "NULL"} "the database has no band edge $name"
    return [$property getValue]
}

# noc port paths
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# the cells from an output pin back to its first gate or register
proc pin_drivers {bterm} {
    set cells {}
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend cells $inst
        if {![is_buffer $inst]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    return $cells
}

# the cells that a net drives through buffers and at most two gates
proc noc_reached {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current gates
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found $inst]} continue
            dict set found $inst 1
            if {[is_flop $inst]} continue
            set next_gates [expr {$gates + ![is_buffer $inst]}]
            if {$next_gates > 2} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_gates]
                }
            }
        }
    }
    return [dict keys $found]
}

proc in_strip {inst} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] in {noc_in noc_out}}]
}

# the cells placed so far, against which adopt_new_cells finds the new ones
proc remember_placed {} {
    global placed_before
    set placed_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed_before [$inst getName] 1
    }
}

# new cells into the fence of their neighbours
# clock and repair buffers join no group, so one that only serves fenced cells is added to a fence before legalizing.
# A cell between two feedthrough fences goes to the lane between them, and one at an ft port to the stage at that edge.
set lane_groups {ft_west ft_mid ft_east ring_node lane}

proc adopt_new_cells {} {
    global placed_before lane_groups
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[dict exists $placed_before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set group [$neighbour getGroup]
                dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] 1
            }
            foreach bterm [$net getBTerms] {
                switch -glob [$bterm getName] {
                    ft_in* { dict set groups ft_west 1 }
                    ft_out* { dict set groups ft_east 1 }
                    ring_* { dict set groups ring_node 1 }
                    default { dict set groups none 1 }
                }
            }
        }
        set names [dict keys $groups]
        if {![llength $names] || "none" in $names} continue
        if {[llength $names] == 1} {
            set target [lindex $names 0]
        } elseif {[llength [lmap name $names {expr {$name in $lane_groups ? $name : [continue]}}]] == [llength $names]} {
            set target lane
        } else {
            continue
        }
        [$block findGroup $target] addInst $inst
        incr adopted
    }
    return $adopted
}

# hold on the port paths, tightened for repair only
# the sign-off read a scan input's hold 5 ps below the flow's own extraction (run 011), so the repair stages move
# every port's minimum delay to -margin, on the reference that the constraints chose. Constraints for the sign-off
# and the views are left as written.
proc add_port_hold_margin {margin} {
    foreach {clock outside} {clk_core core_outside clk_fab fab_outside clk_ring ring_outside} {
        require {[info exists ::$outside]} "the constraints set no $outside"
        set reference($clock) [set ::$outside]
    }
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(clk_|rst_|scan_en$|scan_mode$)} $name]} continue
        if {[regexp {^ft_|^scan_(in|out)\[1[234]\]$} $name]} {
            set clock clk_fab
        } elseif {[regexp {^ring_|^scan_(in|out)\[15\]$} $name]} {
            set clock clk_ring
        } else {
            set clock clk_core
        }
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$reference($clock) -min [expr {-$margin}] $port
        } else {
            set_output_delay {*}$reference($clock) -min [expr {-$margin}] $port
        }
        incr count
    }
    return $count
}

# the names of the physical-only masters (taps, fillers, row ends), which the netlists leave out
proc physical_masters {} {
    global physical_cell_patterns
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $physical_cell_patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend masters [$master getName]
                }
            }
        }
    }
    return $masters
}

# routing keep-outs on a strip round each macro, inside its placement halo, with no supply shape under them. They
# are added at the route stage: as obstructions they change the routability-driven placement too, which on run
# 021's netlist left a reset path of the fabric clock 246 ps worse after placement.
proc add_macro_route_keepouts {} {
    global macro_route_keepout macro_route_keepout_layers
    set block [ord::get_db_block]
    set keepout [dbu $macro_route_keepout]
    set supply_shapes {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $macro_route_keepout_layers} {
                    lappend supply_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set keepouts 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set strips [list \
            [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] $x0 [expr {$y1 + $keepout}]] \
            [list $x1 [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]] \
            [list $x0 [expr {$y0 - $keepout}] $x1 $y0] \
            [list $x0 $y1 $x1 [expr {$y1 + $keepout}]]]
        foreach strip $strips {
            lassign $strip sx0 sy0 sx1 sy1
            foreach shape $supply_shapes {
                lassign $shape name ax0 ay0 ax1 ay1
                require {$ax1 <= $sx0 || $ax0 >= $sx1 || $ay1 <= $sy0 || $ay0 >= $sy1} \
                    "a supply shape on $name at ([microns $ax0], [microns $ay0]) meets the keep-out of [$inst getName]"
            }
            foreach name $macro_route_keepout_layers {
                odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $sx0 $sy0 $sx1 $sy1
                incr keepouts
            }
        }
    }
    return $keepouts
}
