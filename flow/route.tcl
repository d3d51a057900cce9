source flow/load.tcl
source flow/settings_back_end.tcl

# ROUTE_FROM=global restarts at the saved global route
set from_global [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "global"}]
if {[info exists ::env(DROUTE_END_ITERATION)]} {
    set droute_end_iteration $::env(DROUTE_END_ITERATION)
}

proc route_globally {report} {
    global congestion_iterations
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $report -allow_congestion -verbose
    estimate_parasitics -global_routing
}

# cells of the lane that serve one mid-stage register alone: a buffer or inverter that it drives, or whose only load
# it is. The placer stands them in the 4 um of lane between the mid stage and the ring node, since the ring node's
# fence bars their way east. They join the mid stage's fence beside their register and are legalized there.
proc join_mid_stage {} {
    set block [ord::get_db_block]
    set stage [$block findGroup ft_mid]
    set lane [$block findGroup lane]
    require {$stage ne "NULL" && $lane ne "NULL"} "the fences ft_mid and lane are missing"
    set moves {}
    foreach inst [$lane getInsts] {
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                lappend inputs $net
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $net
            }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [is_flop $inst]} continue
        set register ""
        set driver [[lindex $inputs 0] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $stage} {
            set register [$driver getInst]
        }
        set output [lindex $outputs 0]
        set loads [lmap other [$output getITerms] {expr {[$other getInst] eq $inst ? [continue] : [$other getInst]}}]
        if {$register eq "" && [llength $loads] == 1 && [llength [$output getBTerms]] == 0
            && [[lindex $loads 0] getGroup] eq $stage} {
            set register [lindex $loads 0]
        }
        if {$register ne ""} {
            lappend moves $inst $register
        }
    }
    foreach {inst register} $moves {
        $lane removeInst $inst
        $stage addInst $inst
        set box [$register getBBox]
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    return [expr {[llength $moves] / 2}]
}

proc repair_global_route {setup_options} {
    global route_slew_margin repair_cap_margin setup_margin repair_tns_percent
    global hold_delay_cells route_hold_margin hold_buffer_percent
    remember_placed
    repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$setup_options
    unset_dont_use $hold_delay_cells
    if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
        puts "route: hold repair stopped, $message"
    }
    set_dont_use $hold_delay_cells
    puts "route: [adopt_new_cells] repair cells placed in their fence"
    detailed_placement
    global_connect
}

set ::clock_tree_built 1
read_built_checkpoint [expr {$from_global ? "$build/5_1_grt.odb" : "$build/4_cts.odb"}] $back_end_corners $func_sdc
puts "route: [add_port_hold_margin $port_hold_margin] ports with $port_hold_margin ps of extra hold margin"
set block [ord::get_db_block]
set_dont_use $place_dont_use

# layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {!$from_global} {
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # clock rules
    # the east end of the lane overflows, and the router then drops the trees' double spacing one net at a time,
    # rerunning its iterations for each. The rule is taken off every net up front instead.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    if {$join_mid_stage} {
        puts "route: [join_mid_stage] cells that serve one mid-stage register alone join ft_mid beside it"
        detailed_placement
        global_connect
        check_placement -verbose -report_file_name $reports/5_route_join_check.txt
    }

    # global route
    # the residual overflow is left to the detailed router, and the congestion report is read before it is trusted
    puts "route: [add_macro_route_keepouts] routing keep-outs of $macro_route_keepout um on $macro_route_keepout_layers round the macros"
    pin_access
    route_globally $reports/5_congestion.rpt
    puts "route: global, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"

    # repair on global-route parasitics
    # the whole design is routed again after each repair, because the incremental route of the nets that
    # legalization touched ran single-threaded for over half an hour without ending. The second route can take
    # a net round a bank to clear the band above banks 3 and 4 (runs/035), so a sizing repair and a third
    # route follow it.
    if {$route_repair_timing} {
        repair_global_route {}
        route_globally $reports/5_congestion_repair.rpt
        puts "route: repaired, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"

        repair_global_route {-skip_buffering -skip_gate_cloning}
        route_globally $reports/5_congestion_resized.rpt
        puts "route: resized, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"
    }
    check_placement -verbose -report_file_name $reports/5_route_check.txt
    write_db $build/5_1_grt.odb
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/5_1_grt_paths.txt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $reports/5_1_grt_paths.txt
}

# ROUTE_TO=global stops at the saved global route, to judge it before the detailed route
if {[info exists ::env(ROUTE_TO)] && $::env(ROUTE_TO) eq "global"} {
    exit 0
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/maze.log \
    -droute_end_iter $droute_end_iteration -drc_report_iter_step 10 -verbose 1

# antennas, none in the kit's rules but checked anyway
check_antennas -report_file $reports/5_route_antennas.txt
write_db $build/5_route.odb
report_design_area
