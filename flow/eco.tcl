source flow/load.tcl
source flow/settings_back_end.tcl

# timing repair on the routed block, on extracted parasitics at both corners
set ::clock_tree_built 1
read_checkpoint $build/5_route.odb $back_end_corners $func_sdc
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# with the repair switched off the routed block passes through unchanged
if {!$eco_repair} {
    write_db $build/5_eco.odb
    puts "eco: repair switched off, the routed block is passed on"
    exit 0
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
write_spef $build/5_eco_before.spef
foreach corner $back_end_corners {
    read_spef -corner $corner $build/5_eco_before.spef
}
puts "eco: routed, setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps (tns [total_negative_slack -min])"
sta::redirect_file_begin $reports/5_eco_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end


# cell and place of every instance, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remember_placed

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "eco: hold repair stopped, $message"
}
set_dont_use $hold_delay_cells
puts "eco: [adopt_new_cells] repair cells placed in their fence"
detailed_placement
global_connect

# the wires of every net on a new, resized or moved cell are rerouted
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
check_antennas -report_file $reports/5_eco_antennas.txt
write_db $build/5_eco.odb
