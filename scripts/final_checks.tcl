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

# clk_core arrival at every register and macro clock pin, and at the ingress entries against port_data
# each pin's arrival is taken midway between early and late, so the spread leaves out the derates
proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set core_sinks [all_registers -clock clk_core -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend core_sinks [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
}
set times [lsort -real [lmap pin $core_sinks {midway $pin}]]
set spread [expr {[lindex $times end] - [lindex $times 0]}]
set core_limit [expr {$cts_spread_percent / 100.0 * [get_property [get_clocks clk_core] period]}]
puts [format "final_checks: %s clk_core %d sinks, arrival %.1f to %.1f ps, spread %.1f ps, limit %.1f ps" $corner \
    [llength $times] [lindex $times 0] [lindex $times end] $spread $core_limit]
if {$corner eq "SS"} {
    expect {$spread <= $core_limit} [format "SS clk_core spread %.1f ps over %.1f ps" $spread $core_limit]
}

set entry_gap ""
foreach pin [get_pins -hierarchical {u_ingress.port_data*/CLK}] {
    set launch [midway $pin]
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs timing] {
        if {[$end is_top_level_port]} continue
        set cell [get_cells -of_objects $end]
        if {![string match {u_ingress.g_entry*} [get_full_name $cell]]} continue
        set gap [expr {[midway [get_pins -of_objects $cell -filter "name == CLK"]] - $launch}]
        if {$entry_gap eq "" || $gap > $entry_gap} { set entry_gap $gap }
    }
}
require {$entry_gap ne ""} "no port_data register loads an ingress entry"
puts [format "final_checks: %s ingress entries clocked at most %.1f ps after the port_data registers that load them, limit %.1f ps" \
    $corner $entry_gap $entry_pair_limit]
if {$corner eq "FF"} {
    expect {$entry_gap <= $entry_pair_limit} [format "FF ingress entries %.1f ps after port_data, over %.1f ps" $entry_gap $entry_pair_limit]
}

if {$failures} {
    puts "final_checks: $corner FAIL ($failures)"
    exit 1
}
puts "final_checks: $corner PASS"
