source flow/load.tcl
source flow/scan.tcl

read_checkpoint $build/2_pdn.odb $place_corners constraints/ksp_slice.func.sdc
set block [ord::get_db_block]
set_dont_use $place_dont_use

# scan flops
set enable_net [bterm_net scan_en]
set swapped [insert_scan_flops $scan_swap $enable_net]
global_connect
puts "place: $swapped flops replaced by scan flops"

# global placement
# its timing-driven passes keep some repair buffers, which must count as new cells too
remember_placed
# at the default step coefficient the small feedthrough fences settle long before the core, and the placer stops
# with GPL-0307 when their overflow then rises again. A smaller coefficient keeps them in step. The thread count is
# pinned, so that the placement repeats.
set_thread_count $place_threads
global_placement -timing_driven -routability_driven -density $place_density -max_phi_coef $place_max_phi_coef \
    -pad_left $place_pad -pad_right $place_pad
set_thread_count $threads
write_db $build/3_1_global_place.odb

# noc port registers under their pins
# the placer leaves a strip's registers anywhere along it, up to 40 um from their pins, so each register, with the
# strip cells on its single-load nets and the gate in front of an output, is moved under its pin and legalized later
proc strip_cluster {inst} {
    set cluster [list $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [in_strip $neighbour] && ![is_flop $neighbour]} {
                lappend cluster $neighbour
            }
        }
    }
    return $cluster
}

set moved {}
set strip_y [expr {[[$block getCoreArea] yMin] + [dbu $row_height]}]
foreach bterm [$block getBTerms] {
    if {![regexp {^noc_(in|out)_} [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {[$bterm getIoType] eq "OUTPUT"} {
        set cells [pin_drivers $bterm]
        set last [lindex $cells end]
        if {![is_flop $last]} {
            foreach iterm [$last getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
                    lappend cells [[[$iterm getNet] getFirstOutput] getInst]
                }
            }
        }
    } elseif {[$bterm getName] ni $noc_gated_ports} {
        set cells [noc_reached [$bterm getNet]]
    } else {
        continue
    }
    foreach inst $cells {
        if {![in_strip $inst] || [dict exists $moved $inst] || !([is_flop $inst] || $inst eq [lindex $cells 0] && [$bterm getIoType] eq "OUTPUT")} continue
        foreach cell [strip_cluster $inst] {
            if {[dict exists $moved $cell]} continue
            $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $strip_y
            dict set moved $cell 1
        }
    }
}
puts "place: [dict size $moved] noc strip cells moved under their pins"

# scan chains by location
stitch_chains $core_chain_count $enable_net $build/scan_chains.txt
global_connect

# port buffers
# every port that switches meets a buffer or an inverter. The clock inputs meet the trees' root buffers, and the
# scan enable and mode stay constant in every mode.
# A noc pin's buffer stands at the pin in its stream's strip and serves the pin alone: an output's buffer takes only
# the port from its net, so that the unit's own loads stay in front of it, and a buffer that synthesis left on a noc
# net serves only within reach of the pin. The wire between buffer and pin is kept from repair.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_buffers 0
set noc_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$net getSigType] in {POWER GROUND} || $name in {clk_core clk_fab clk_ring scan_en scan_mode}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    lassign [$bterm getFirstPinLocation] found x y
    if {[regexp {^(noc_in|noc_out)_} $name -> strip]} {
        set buffered 0
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        set cells [expr {$output ? [list [$net getFirstOutput]] : $loads}]
        if {[llength $cells] == 1 && ($output ? [llength $loads] == 0 : 1)} {
            set cell [[lindex $cells 0] getInst]
            lassign [[lindex $cells 0] getAvgXY] found cell_x cell_y
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] &&
                [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]] <= $noc_port_reach} {
                set buffered 1
            }
        }
        if {$buffered} continue
        if {$output} {
            insert_buffer -load_pins [get_ports $name] -buffer_cell $port_buffer_master \
                -location [list [microns $x] [microns $y]] -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
        } else {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -location [list [microns $x] [microns $y]] \
                -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
        }
        set pin_net [$bterm getNet]
        set buffer [expr {$output ? [[$pin_net getFirstOutput] getInst] : [[lindex [$pin_net getITerms] 0] getInst]}]
        [$block findGroup $strip] addInst $buffer
        lappend noc_buffers $buffer
        incr port_buffers
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $output && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -location [list [microns $x] [microns $y]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
foreach bterm [$block getBTerms] {
    if {[regexp {^noc_(in|out)_} [$bterm getName]]} {
        set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
}
puts "place: $port_buffers port buffers, [llength $noc_buffers] of them at noc pins"

# repair and legalize
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$place_repair_timing} {
    repair_timing -setup -repair_tns 50
}
# lane drivers: x1 stage registers on long lane nets take the x2 flop of their flavour
set lane_drivers 0
foreach inst [$block getInsts] {
    if {![string match $lane_driver_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx1_(ASAP7_75t_[RL])$} $master -> flavour]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach pin [[$iterm getNet] getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span > $lane_driver_length} {
            $inst swapMaster [[ord::get_db] findMaster SDFHx2_$flavour]
            incr lane_drivers
            break
        }
    }
}
puts "place: $lane_drivers lane registers over [format %.0f $lane_driver_length] um of net to SDFHx2"
puts "place: [adopt_new_cells] repair cells placed in their fence"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/3_place_check.txt
estimate_parasitics -placement

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def

source flow/place_checks.tcl
