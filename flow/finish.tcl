source flow/load.tcl
source flow/settings_back_end.tcl

set ::clock_tree_built 1
# the constraints are read after the extraction, as at sign-off
read_db $build/5_eco.odb
read_libraries $back_end_corners
set block [ord::get_db_block]

# filler
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $reports/6_final_check.txt
check_supplies

# database, layout and netlist
# the router's patches are dropped by extraction, so everything is written before it
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_masters [physical_masters]
write_verilog -remove_cells $physical_masters $build/6_final.v

# parasitics
# the kit has one set of extraction rules, so every corner gets the same extraction under its own name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
foreach corner $back_end_corners {
    write_spef $build/6_final_$corner.spef
}
foreach corner $back_end_corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}
read_sdc $func_sdc

# final timing
sta::redirect_file_begin $reports/6_final_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
puts "finish: setup [worst_slack -max] ps (tns [total_negative_slack -max]), hold [worst_slack -min] ps (tns [total_negative_slack -min])"
