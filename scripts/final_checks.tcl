source flow/load.tcl
source flow/settings_back_end.tcl

# utilization and the fabric clock's spread over the three feedthrough stages, at one corner a session
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set final_db $build/6_final.odb
set spef $build/6_final_$corner.spef
foreach file [list $final_db $spef] {
    require {[file exists $file]} "$file does not exist"
}

set failures 0
proc expect {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "final_checks: FAIL $message"
        incr failures
    }
}

set ::clock_tree_built 1
read_db $final_db
read_libraries $corner
read_sdc $func_sdc
read_spef $spef
set block [ord::get_db_block]

# utilization of the core by cells and macros, without taps and filler
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $name]} continue
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "final_checks: %d instances, %.1f um2 of %.1f um2, utilization %.2f%%" $cells $used $core_area $utilization]
expect {$utilization <= 75.0} [format "utilization %.1f%% over 75%%" $utilization]

# clk_fab arrival at the stage registers
# both edge stages are port registers, so their arrivals are held to 5% of the fabric period, the port register rule
set period [expr {[get_property [get_clocks clk_fab] period]}]
set limit_pct [expr {[info exists ::env(FT_SKEW_LIMIT_PCT)] ? $::env(FT_SKEW_LIMIT_PCT) : 5.0}]
set limit [expr {$limit_pct / 100.0 * $period}]
set arrivals {}
foreach stage {west mid east} {
    set low ""
    set high ""
    set pins [get_pins -hierarchical u_feedthrough.${stage}_*/CLK]
    require {[llength $pins] > 0} "no clock pins in the $stage stage"
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        lappend arrivals $arrival
    }
    puts [format "final_checks: %s clk_fab %s stage, %d registers, arrival %.1f to %.1f ps" $corner $stage [llength $pins] $low $high]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "final_checks: %s clk_fab spread over the three stages %.1f ps, limit %.1f ps" $corner $spread $limit]
expect {$spread <= $limit} [format "%s clk_fab spread %.1f ps over %.1f ps" $corner $spread $limit]

if {$failures} {
    puts "final_checks: $corner FAIL ($failures)"
    exit 1
}
puts "final_checks: $corner PASS"
