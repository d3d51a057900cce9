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
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

# scan chains by location
stitch_chains $core_chain_count $enable_net $build/scan_chains.txt
global_connect

# repair and legalize
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
    repair_timing -setup -repair_tns 50
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/3_place_check.txt
estimate_parasitics -placement

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def

source flow/place_checks.tcl
