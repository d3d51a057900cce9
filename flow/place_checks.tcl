# timing at the slow corner, per clock
proc path_group_summary {group kind} {
    sta::redirect_string_begin
    report_checks -path_group $group -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -format end
    set text [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)( \(VIOLATED\))?$} $line -> required actual slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            incr count
        }
    }
    return [list $worst $total $count]
}

set timing [open $reports/3_place_timing.txt w]
puts $timing [format "%-12s %10s %12s %10s %10s" group "wns (ps)" "tns (ps)" endpoints "hold (ps)"]
foreach group {clk_core clk_fab clk_ring} {
    lassign [path_group_summary $group max] worst total count
    lassign [path_group_summary $group min] hold
    puts $timing [format "%-12s %10s %12.1f %10d %10s" $group $worst $total $count $hold]
}
puts $timing ""
close $timing
report_worst_slack -max >> $reports/3_place_timing.txt
report_tns >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/3_place_paths.txt
puts [exec cat $reports/3_place_timing.txt]

# utilization by band
proc band_usage {name bottom top} {
    global core_left core_right
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set low [expr {max([microns [$box yMin]], $bottom)}]
            set high [expr {min([microns [$box yMax]], $top)}]
            if {$high > $low} {
                set macros [expr {$macros + ($high - $low) * [microns [$box getDX]]}]
            }
            continue
        }
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$y >= $bottom && $y < $top} {
            set cells [expr {$cells + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
    }
    set free [expr {($core_right - $core_left) * ($top - $bottom) - $macros}]
    return [format "%-10s %7.1f-%7.1f um %10.1f %10.1f %7.1f%%" $name $bottom $top $cells $free [expr {100.0 * $cells / $free}]]
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set usage [open $reports/3_place_bands.txt w]
puts $usage [format "%-10s %18s %10s %10s %8s" band rows "cells um2" "free um2" used]
puts $usage [band_usage engine [band engine_bottom] [band crossbar_bottom]]
puts $usage [band_usage crossbar [band crossbar_bottom] [band bank_bottom]]
puts $usage [band_usage banks [band bank_bottom] [band bank_top]]
puts $usage [band_usage gap [band bank_top] [band lane_bottom]]
puts $usage [band_usage lane [band lane_bottom] [band lane_top]]
close $usage
puts [exec cat $reports/3_place_bands.txt]
report_design_area

# threshold mix
exec $::env(PYTHON_EXE) scripts/check_vt.py $build/3_place.v $build/3_place.def > $reports/3_place_vt.txt
puts [exec cat $reports/3_place_vt.txt]

# ci checks: constraints, supplies, macros, legality
sta::redirect_file_begin $reports/3_place_check_setup.txt
check_setup -verbose
sta::redirect_file_end
set setup_findings [string trim [exec cat $reports/3_place_check_setup.txt]]
require {$setup_findings eq ""} "check_setup found:\n$setup_findings"
check_supplies
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set core [$block getCoreArea]
        require {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "macro [$inst getName] is not fixed"
        require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
            "macro [$inst getName] lies outside the core"
        foreach edge [list [$box xMin] [$box yMin]] {
            require {$edge % $grid == 0} "macro [$inst getName] is off the manufacturing grid"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first ne $second} {
            set a [$first getBBox]
            set b [$second getBBox]
            set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
            require {$apart} "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "place: constraints, supplies, [llength $macros] macros and placement are clean"
