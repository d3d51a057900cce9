source flow/load.tcl
source flow/settings_back_end.tcl

# ROUTE_FROM=global restarts at the saved global route
set from_global [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "global"}]
if {[info exists ::env(DROUTE_END_ITERATION)]} {
    set droute_end_iteration $::env(DROUTE_END_ITERATION)
}

set ::clock_tree_built 1
read_checkpoint [expr {$from_global ? "$build/5_1_grt.odb" : "$build/4_cts.odb"}] $back_end_corners $func_sdc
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

    # global route
    # the residual overflow is left to the detailed router, and the congestion report is read before it is trusted
    pin_access
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/5_congestion.rpt \
        -allow_congestion -verbose
    estimate_parasitics -global_routing
    puts "route: global, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"

    # repair on global-route parasitics
    if {$route_repair_timing} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
        global_connect
        estimate_parasitics -global_routing
        puts "route: repaired, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps"
    }
    check_placement -verbose -report_file_name $reports/5_route_check.txt
    write_db $build/5_1_grt.odb
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/maze.log \
    -droute_end_iter $droute_end_iteration -drc_report_iter_step 10 -verbose 1

# antennas, none in the kit's rules but checked anyway
check_antennas -report_file $reports/5_route_antennas.txt
write_db $build/5_route.odb
report_design_area
