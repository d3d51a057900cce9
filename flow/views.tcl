source flow/load.tcl
source flow/settings_back_end.tcl

# hand-off views of the routed block
# a session reads one corner only, because with several loaded the fast view takes the slow corner's delays
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set views $build/views
file mkdir $views

read_db $build/6_final.odb
if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/6_final.v $views/$design.v
    file copy -force $func_sdc $views/$design.func.sdc
    file copy -force constraints/ksp_slice.shift.sdc $views/$design.shift.sdc
    file copy -force $build/6_final.gds $views/$design.gds
    puts "views: lef, netlist, sdc and gds in $views"
    exit 0
}

set ::clock_tree_built 1
set ::timing_views 1
read_libraries $corner
read_sdc $func_sdc
read_spef $build/6_final_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
file copy -force $build/6_final_$corner.spef $views/${design}_$corner.spef
puts "views: $corner liberty and spef in $views"
