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

# scan chains by location
stitch_chains $core_chain_count $enable_net $build/scan_chains.txt
global_connect

# port buffers
# every port that switches meets a buffer or an inverter. The clock inputs meet the trees' root buffers, and the
# scan enable and mode stay constant in every mode.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_fab clk_ring scan_en scan_mode}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT") &&
            ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -location [list [microns $x] [microns $y]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "place: $port_buffers port buffers"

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
